# ECO 3's timing checks on its final netlist

# Reset race at the and2 of ECO 3: when the register-side reset asserts, its fall must reach the
# and2's B input ahead of the rise that the request and done flops' clear sends to its A input,
# so that the bridge's start stays low without a glitch. One session per corner and parasitics,
# as drawn (the hand-off's SPEFs) and with ECO 3's own fill grounded. The inputs default to ECO 3's
# build and can each be given, as absolute paths.
ECO3_RACE_DB_DIR ?= $(abspath $(ECO3_FINAL))
ECO3_RACE_NETLIST ?= $(ECO3_RACE_DB_DIR)/$(TOP).v
ECO3_RACE_SPEF_DIR ?= $(abspath $(ECO3_BUILD)/handoff)
ECO3_RACE_FILL_DEF ?= $(ECO3_FILL_NET_DEF)
ECO3_RACE_FILL_LOG ?= $(ECO3_LAYOUT)/refill.log
ECO3_RACE_OUT ?= $(abspath $(ECO3_BUILD)/reset_race)
ECO3_RACE_BAR ?= 0.05
ECO3_RACE_PARASITICS := drawn filled

# The checks run with ECO 3 as the hand-off source. The fill copy is read as eco3-layout left it,
# and -o keeps make from routing the ECO again on its date.
ECO3_RACE_SOURCE = HANDOFF_SOURCE=$(ECO3_NAME) HANDOFF_DB_DIR=$(ECO3_RACE_DB_DIR) -o $(ECO3_FILL_NET_DEF)

$(ECO3_MIRROR)/reset_race.tcl: flow/eco3/reset_race.tcl FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

.PHONY: eco3-reset-race eco3-reset-race-selftest

ifeq ($(HANDOFF_SOURCE),$(ECO3_NAME))

eco3_race_spef_drawn = $(ECO3_RACE_SPEF_DIR)/$(TOP)_$(1).spef
eco3_race_spef_filled = $(ECO3_RACE_OUT)/$(TOP)_$(1)_filled.spef
ECO3_RACE_LOGS := $(foreach parasitics,$(ECO3_RACE_PARASITICS),$(foreach corner,$(LAYOUT_CORNERS), \
  $(ECO3_RACE_OUT)/race_$(parasitics)_$(corner).log))

# Session: corner, parasitics, netlist, SPEF, bar, the corner's Liberty files
ECO3_RACE_SESSION = CORNER=$(1) RACE_PARASITICS=$(2) RACE_NETLIST=$(3) RACE_SPEF=$(4) RACE_BAR=$(5) \
  RACE_SDC=$(FUNC_LAYOUT_SDC) DESIGN=$(TOP) CORNER_LIBS="$(6)" \
  timeout 900 sta -no_init -no_splash -threads 2 -exit $(ECO3_MIRROR)/reset_race.tcl

# The fill copy is written with the final DEF, whose date stands for it here.
$(ECO3_RACE_OUT)/$(TOP)_%_filled.spef: $(ECO3_RACE_FILL_DEF) $(HANDOFF_DEF) $(FUNC_LAYOUT_SDC) \
    $(FLOW_MIRROR)/report_timing.tcl
	mkdir -p $(@D)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$*)" LAYOUT_DEF=$(ECO3_RACE_FILL_DEF) \
	  LAYOUT_SDC=$(FUNC_LAYOUT_SDC) RCX_RULES=$(RCX_RULES_FILE) CAP_FACTOR=$(CAP_FACTOR_$*) SPEF_OUT=$@ \
	  CORNER=$* MODE=func TIMING_REPORT=$(ECO3_RACE_OUT)/timing_filled_$*.rpt \
	  timeout 1800 openroad -exit -no_init -threads 2 flow/report_timing.tcl > $(ECO3_RACE_OUT)/timing_filled_$*.log 2>&1 \
	  || { tail -n 20 $(ECO3_RACE_OUT)/timing_filled_$*.log; exit 1; }

# Each fill shape must come out of the extraction as one more wire than as drawn.
$(ECO3_RACE_OUT)/wires.txt: $(foreach corner,$(LAYOUT_CORNERS),$(call eco3_race_spef_drawn,$(corner)) \
    $(call eco3_race_spef_filled,$(corner))) flow/fill_tables.py
	$(FLOW_PYTHON) flow/fill_tables.py wires --fill-log $(ECO3_RACE_FILL_LOG) --out $@.tmp \
	  $(foreach corner,$(LAYOUT_CORNERS),--extraction $(corner) $(HANDOFF_WORK)/timing_func_$(corner).log \
	    $(ECO3_RACE_OUT)/timing_filled_$(corner).log)
	mv $@.tmp $@

define eco3_race_rule
$(ECO3_RACE_OUT)/race_$(1)_$(2).log: $(ECO3_RACE_NETLIST) $(call eco3_race_spef_$(1),$(2)) $(FUNC_LAYOUT_SDC) \
    $(ECO3_MIRROR)/reset_race.tcl
	mkdir -p $$(@D)
	$$(call ECO3_RACE_SESSION,$(2),$(1),$(ECO3_RACE_NETLIST),$(call eco3_race_spef_$(1),$(2)),$(ECO3_RACE_BAR),$(call corner_libs,$(2))) \
	  > $$@.tmp 2>&1 || { grep -E '^(Error|RESET RACE)' $$@.tmp; exit 1; }
	grep -q '^RESET RACE PASS $(2) $(1):' $$@.tmp
	mv $$@.tmp $$@

endef
$(foreach parasitics,$(ECO3_RACE_PARASITICS),$(foreach corner,$(LAYOUT_CORNERS), \
  $(eval $(call eco3_race_rule,$(parasitics),$(corner)))))

eco3-reset-race: $(ECO3_RACE_LOGS) $(ECO3_RACE_OUT)/wires.txt
	@tail -n 1 $(ECO3_RACE_OUT)/wires.txt
	@for log in $(ECO3_RACE_LOGS); do grep -E '^(AND2 SLACK|race via|slews)' $$log; done
	@grep -h '^RESET RACE' $(ECO3_RACE_LOGS)

# The check must fail on a netlist whose and2 takes the reset behind the request flop's own reset
# buffer and three delay cells, at every corner; on one whose B input is tied low, where it finds
# no path; on a bar above the margin; and on a missing SPEF.
ECO3_RACE_DAMAGED := $(ECO3_RACE_OUT)/damaged
rparen := )

eco3-reset-race-selftest: $(ECO3_RACE_NETLIST) $(foreach corner,$(LAYOUT_CORNERS),$(call eco3_race_spef_drawn,$(corner))) \
    $(FUNC_LAYOUT_SDC) $(ECO3_MIRROR)/reset_race.tcl flow/eco3/race_damage.pl
	rm -rf $(ECO3_RACE_DAMAGED)
	mkdir -p $(ECO3_RACE_DAMAGED)
	perl flow/eco3/race_damage.pl late $(ECO3_RACE_NETLIST) > $(ECO3_RACE_DAMAGED)/late.v
	perl flow/eco3/race_damage.pl tied $(ECO3_RACE_NETLIST) > $(ECO3_RACE_DAMAGED)/tied.v
	test $$(grep -c 'race_late_' $(ECO3_RACE_DAMAGED)/late.v) -eq 9
	@for case in late:slow:late.v:drawn_slow:$(ECO3_RACE_BAR):bar late:typ:late.v:drawn_typ:$(ECO3_RACE_BAR):bar \
	    late:fast:late.v:drawn_fast:$(ECO3_RACE_BAR):bar tied:slow:tied.v:drawn_slow:$(ECO3_RACE_BAR):run \
	    bar:slow:final:drawn_slow:5.0:bar missing:slow:final:missing:$(ECO3_RACE_BAR):run; do \
	  old_ifs=$$IFS; IFS=:; set -- $$case; IFS=$$old_ifs; \
	  damage=$$1; corner=$$2; netlist=$(ECO3_RACE_DAMAGED)/$$3; spef=$(ECO3_RACE_SPEF_DIR)/$(TOP)_$$corner.spef; bar=$$5; \
	  case $$corner in $(foreach corner,$(LAYOUT_CORNERS),$(corner)$(rparen) libs="$(call corner_libs,$(corner))";;) esac; \
	  [ $$3 = final ] && netlist=$(ECO3_RACE_NETLIST); [ $$4 = missing ] && spef=$(ECO3_RACE_DAMAGED)/missing.spef; \
	  expected="below the bar of $$(printf %.3f $$bar) ns"; [ $$6 = run ] && expected="the check did not run"; \
	  log=$(ECO3_RACE_DAMAGED)/$${damage}_$$corner.log; \
	  ! $(call ECO3_RACE_SESSION,$$corner,drawn,$$netlist,$$spef,$$bar,$$libs) > $$log 2>&1 \
	    && grep -q "^RESET RACE FAIL $$corner drawn: .*$$expected" $$log \
	    && echo "ok   reset race check fails on the $$damage case at $$corner: $$(grep -m1 '^RESET RACE FAIL' $$log)" \
	    || { echo "MISS reset race check does not fail on the $$damage case at $$corner"; tail -n 20 $$log; exit 1; }; \
	done
	@grep -h '^Error' $(ECO3_RACE_DAMAGED)/tied_slow.log $(ECO3_RACE_DAMAGED)/missing_slow.log

else
eco3-reset-race eco3-reset-race-selftest:
	$(MAKE) --no-print-directory $(ECO3_RACE_SOURCE) $@
endif
