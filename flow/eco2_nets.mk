# Planned and laid-out wire, load, slew and slack of the nets that ECO 2 creates or changes

ECO2_NETS_DIR := $(ECO2_BUILD)/nets
ECO2_NETS_THREADS := 4
ECO2_NETS_JOBS := 3
ECO2_NETS_SIDES := predicted measured
ECO2_NETS_VARIANTS := drawn grounded
ECO2_NETS_MODES := func shift
ECO2_NETS_TRIMMED := $(firstword $(subst =, ,$(ECO2_TRIM)))
ECO2_NETS := $(ECO2_NEW_NETS) $(ECO2_STRIPPED_NETS) $(ECO2_TAPPED_NETS)
ECO2_NETS_TABLE := $(ECO2_NETS_DIR)/net_table.tsv
ECO2_NETS_RST := $(ECO2_NETS_DIR)/net_table.rst

# Paths that the constraints leave out. Tie nets are constant, and so is the scan enable, which case
# analysis holds in both modes. The register port's crossings into the bridge have a max delay and
# no min delay, and in shift mode the reset is timed by its max delay from rst_n only.
ECO2_NETS_UNTIMED := $(addsuffix =constant,$(filter spare_%,$(ECO2_STRIPPED_NETS)) eco1_scan_en_tree_0_3) \
  eco1_01032=hold eco1_01080=hold net10130:shift=hold

# Inputs, linked under the table's folder so that make compares their dates but never runs a layout,
# fill or extraction rule for them: release 1.3's layout and parasitics, ECO 2's layout and the
# parasitics that fill-timing wrote for it, and the constraints of both modes
ECO2_NETS_INPUTS := $(ECO2_NETS_DIR)/inputs
eco2_nets_source_start.def := $(FILLED_FINAL)/$(TOP).def
eco2_nets_source_start_fill_net.def := $(FILLED_BUILD)/layout/$(TOP)_fill_net.def
eco2_nets_source_eco2.def := $(ECO2_FINAL)/$(TOP).def
eco2_nets_source_eco2_fill_net.def := $(ECO2_BUILD)/layout/$(TOP)_fill_net.def
eco2_nets_source_func.sdc := $(FILLED_BUILD)/handoff_work/func.sdc
eco2_nets_source_shift.sdc := $(FILLED_BUILD)/handoff_work/shift.sdc
$(foreach corner,$(LAYOUT_CORNERS), \
  $(eval eco2_nets_source_start_drawn_$(corner).spef := $(FILLED_BUILD)/fill/unfilled/$(TOP)_$(corner).spef) \
  $(eval eco2_nets_source_start_grounded_$(corner).spef := $(FILLED_BUILD)/handoff/$(TOP)_$(corner)_filled.spef) \
  $(eval eco2_nets_source_eco2_drawn_$(corner).spef := $(ECO2_BUILD)/fill/unfilled/$(TOP)_$(corner).spef) \
  $(eval eco2_nets_source_eco2_grounded_$(corner).spef := $(ECO2_BUILD)/handoff/$(TOP)_$(corner)_filled.spef))

$(ECO2_NETS_INPUTS)/%: FORCE
	@test -f $(eco2_nets_source_$*) || { echo "$(eco2_nets_source_$*) is missing"; exit 1; }
	@mkdir -p $(@D)
	@test "$$(readlink $@)" = $(abspath $(eco2_nets_source_$*)) || ln -sfn $(abspath $(eco2_nets_source_$*)) $@

# Session inputs: side, variant, corner
eco2_nets_def = $(ECO2_NETS_INPUTS)/$(if $(filter predicted,$(1)),start,eco2)$(if $(filter grounded,$(2)),_fill_net).def
eco2_nets_spef = $(if $(filter predicted,$(1)),$(ECO2_NETS_DIR)/plan/spef/$(2)_$(3).spef,$(ECO2_NETS_INPUTS)/eco2_$(2)_$(3).spef)
eco2_nets_session = $(ECO2_NETS_DIR)/$(1)/$(2)_$(3)_$(4).tsv

ECO2_NETS_PLAN := $(ECO2_NETS_DIR)/plan/plan.tsv
ECO2_NETS_LISTS = --new $(ECO2_NEW_NETS) --rerouted $(ECO2_STRIPPED_NETS) \
  --branch $(foreach branch,$(ECO2_BRANCHES),'$(branch)') --trimmed '$(ECO2_NETS_TRIMMED)'
ECO2_NETS_PLAN_RUN = $(FLOW_PYTHON) flow/eco2/net_table.py plan --start-def $(ECO2_NETS_INPUTS)/start.def \
  $(ECO2_NETS_LISTS) --edits flow/eco2/netlist.tcl --window $(ECO2_FILL_WINDOW) \
  $(foreach corner,$(LAYOUT_CORNERS),--spef $(corner) $(ECO2_NETS_INPUTS)/start_drawn_$(corner).spef \
    $(ECO2_NETS_INPUTS)/start_grounded_$(corner).spef --cap-factor $(corner) $(CAP_FACTOR_$(corner)))

# Planned lengths and loads, and release 1.3's parasitics without the changed nets
$(ECO2_NETS_PLAN): $(ECO2_NETS_INPUTS)/start.def flow/eco2/netlist.tcl flow/eco2/net_table.py flow/eco2_nets.mk \
    $(foreach variant,$(ECO2_NETS_VARIANTS),$(foreach corner,$(LAYOUT_CORNERS),$(ECO2_NETS_INPUTS)/start_$(variant)_$(corner).spef))
	rm -rf $(@D)
	$(ECO2_NETS_PLAN_RUN) --out $(@D) > $(ECO2_NETS_DIR)/plan.log 2>&1 || { cat $(ECO2_NETS_DIR)/plan.log; exit 1; }
	cat $(ECO2_NETS_DIR)/plan.log

# Timer session: side, variant, corner, mode, table, and the nets when not the list above. The timer
# is OpenROAD's, as for the fill timing that wrote these parasitics. The router's own timer leaves a
# set_load out of the net capacitance that it reports, and its slack on these nets differs by up to
# 0.12 ns.
ECO2_NETS_SESSION = LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$(3))" \
  LAYOUT_DEF=$(call eco2_nets_def,$(1),$(2)) SPEF_IN=$(call eco2_nets_spef,$(1),$(2),$(3)) \
  LAYOUT_SDC=$(ECO2_NETS_INPUTS)/$(4).sdc ECO2_NETS='$(or $(6),$(ECO2_NETS))' NET_TABLE=$(5) \
  $(if $(filter predicted,$(1)),ECO2_EDITS=flow/eco2/netlist.tcl NET_LOADS=$(ECO2_NETS_DIR)/plan/loads/$(2)_$(3).tsv) \
  timeout 1800 openroad -no_splash -no_init -threads $(ECO2_NETS_THREADS) -exit flow/eco2/net_timing.tcl

# One session per side, variant, corner and mode
define eco2_nets_session_rule
$(call eco2_nets_session,$(1),$(2),$(3),$(4)): $(call eco2_nets_def,$(1),$(2)) $(call eco2_nets_spef,$(1),$(2),$(3)) \
    $(ECO2_NETS_INPUTS)/$(4).sdc flow/eco2/net_timing.tcl $(if $(filter predicted,$(1)),$(ECO2_NETS_PLAN) flow/eco2/netlist.tcl)
	mkdir -p $$(@D)
	$(call ECO2_NETS_SESSION,$(1),$(2),$(3),$(4),$$@.tmp) > $$(@:.tsv=.log) 2>&1 \
	  || { tail -n 5 $$(@:.tsv=.log); exit 1; }
	mv $$@.tmp $$@
endef
$(foreach side,$(ECO2_NETS_SIDES),$(foreach variant,$(ECO2_NETS_VARIANTS),$(foreach corner,$(LAYOUT_CORNERS), \
  $(foreach mode,$(ECO2_NETS_MODES),$(eval $(call eco2_nets_session_rule,$(side),$(variant),$(corner),$(mode)))))))

$(ECO2_NETS_DIR)/plan/spef/%.spef $(ECO2_NETS_DIR)/plan/loads/%.tsv: $(ECO2_NETS_PLAN)
	@test -f $@

ECO2_NETS_SESSION_ARGS := $(foreach side,$(ECO2_NETS_SIDES),$(foreach variant,$(ECO2_NETS_VARIANTS), \
  $(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(ECO2_NETS_MODES), \
  $(side):$(variant):$(corner):$(mode):$(call eco2_nets_session,$(side),$(variant),$(corner),$(mode))))))
ECO2_NETS_SESSIONS := $(foreach arg,$(ECO2_NETS_SESSION_ARGS),$(lastword $(subst :, ,$(arg))))

ECO2_NETS_TABLE_RUN = $(FLOW_PYTHON) flow/eco2/net_table.py table --start-def $(ECO2_NETS_INPUTS)/start.def \
  $(ECO2_NETS_LISTS) --plan $(ECO2_NETS_DIR)/plan --untimed $(ECO2_NETS_UNTIMED) --commit $$(git rev-parse --short HEAD) \
  --target eco2-net-table

# Table and summary, named by the commit that the tree was at. They stop on a net that the layout
# lacks and on a net without a path where its constraints time one.
$(ECO2_NETS_RST) $(ECO2_NETS_TABLE) &: $(ECO2_NETS_SESSIONS) $(ECO2_NETS_INPUTS)/eco2.def flow/eco2/net_table.py
	$(ECO2_NETS_TABLE_RUN) --eco-def $(ECO2_NETS_INPUTS)/eco2.def --sessions $(ECO2_NETS_SESSION_ARGS) \
	  --tsv $(ECO2_NETS_TABLE).tmp --rst $(ECO2_NETS_RST).tmp > $(ECO2_NETS_DIR)/table.log 2>&1 \
	  || { cat $(ECO2_NETS_DIR)/table.log; exit 1; }
	mv $(ECO2_NETS_TABLE).tmp $(ECO2_NETS_TABLE)
	mv $(ECO2_NETS_RST).tmp $(ECO2_NETS_RST)

.PHONY: eco2-net-table eco2-net-table-selftest
eco2-net-table:
	$(MAKE) --no-print-directory -j $(ECO2_NETS_JOBS) $(ECO2_NETS_RST)
	cat $(ECO2_NETS_DIR)/table.log

# The plan must stop on a net that release 1.3 lacks, a session on a net that ECO 2's layout lacks,
# and the table on a net that the layout lacks, a session without a row for a net and a net whose
# hold path is gone
ECO2_NETS_DAMAGED := $(ECO2_NETS_DIR)/selftest
ECO2_NETS_BAD := eco2_no_such_net
eco2-net-table-selftest: $(ECO2_NETS_RST)
	rm -rf $(ECO2_NETS_DAMAGED)
	mkdir -p $(ECO2_NETS_DAMAGED)
	! $(ECO2_NETS_PLAN_RUN) --rerouted $(ECO2_STRIPPED_NETS) $(ECO2_NETS_BAD) --out $(ECO2_NETS_DAMAGED)/plan \
	  > $(ECO2_NETS_DAMAGED)/plan.log 2>&1
	grep '^FAIL net $(ECO2_NETS_BAD) is not in .*start.def$$' $(ECO2_NETS_DAMAGED)/plan.log
	@echo "ok   plan stops on a net that release 1.3 lacks"
	! $(call ECO2_NETS_SESSION,measured,drawn,fast,func,$(ECO2_NETS_DAMAGED)/session.tsv,$(ECO2_NETS) $(ECO2_NETS_BAD)) \
	  > $(ECO2_NETS_DAMAGED)/session.log 2>&1
	grep 'net $(ECO2_NETS_BAD) is not in the layout' $(ECO2_NETS_DAMAGED)/session.log
	@echo "ok   timer session stops on a net that the layout lacks"
	sed 's/^    - eco2_noseg_held /    - eco2_noseg_gone /' $(ECO2_NETS_INPUTS)/eco2.def > $(ECO2_NETS_DAMAGED)/eco2.def
	! $(ECO2_NETS_TABLE_RUN) --eco-def $(ECO2_NETS_DAMAGED)/eco2.def --sessions $(ECO2_NETS_SESSION_ARGS) \
	  --tsv $(ECO2_NETS_DAMAGED)/gone.tsv --rst $(ECO2_NETS_DAMAGED)/gone.rst > $(ECO2_NETS_DAMAGED)/gone.log 2>&1
	grep '^FAIL net eco2_noseg_held is not in .*/eco2.def$$' $(ECO2_NETS_DAMAGED)/gone.log
	@echo "ok   table stops on a net that ECO 2's layout lacks"
	awk -F '\t' '$$1 != "eco2_noseg_read"' $(call eco2_nets_session,measured,grounded,slow,shift) > $(ECO2_NETS_DAMAGED)/short.tsv
	! $(ECO2_NETS_TABLE_RUN) --eco-def $(ECO2_NETS_INPUTS)/eco2.def --sessions $(ECO2_NETS_SESSION_ARGS) \
	  measured:grounded:slow:shift:$(ECO2_NETS_DAMAGED)/short.tsv --tsv $(ECO2_NETS_DAMAGED)/short_table.tsv \
	  --rst $(ECO2_NETS_DAMAGED)/short.rst > $(ECO2_NETS_DAMAGED)/short.log 2>&1
	grep '^FAIL net eco2_noseg_read is missing from the measured slow shift grounded session$$' $(ECO2_NETS_DAMAGED)/short.log
	@echo "ok   table stops on a session without a row for a net"
	awk -F '\t' 'BEGIN { OFS = FS } $$1 == "eco2_noseg" { $$12 = "none"; $$13 = "-" } { print }' \
	  $(call eco2_nets_session,measured,drawn,fast,func) > $(ECO2_NETS_DAMAGED)/untimed.tsv
	! $(ECO2_NETS_TABLE_RUN) --eco-def $(ECO2_NETS_INPUTS)/eco2.def --sessions $(ECO2_NETS_SESSION_ARGS) \
	  measured:drawn:fast:func:$(ECO2_NETS_DAMAGED)/untimed.tsv --tsv $(ECO2_NETS_DAMAGED)/untimed_table.tsv \
	  --rst $(ECO2_NETS_DAMAGED)/untimed.rst > $(ECO2_NETS_DAMAGED)/untimed.log 2>&1
	grep '^FAIL net eco2_noseg has no timed hold path in the measured fast func drawn session$$' \
	  $(ECO2_NETS_DAMAGED)/untimed.log
	@echo "ok   table stops on a net without the hold path that its constraints time"
