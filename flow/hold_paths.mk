# Hold of the filled layout path by path and net by net, as drawn and with the fill grounded

HOLD_DIR := $(HANDOFF_OUT)/hold_paths
HOLD_VARIANTS := drawn grounded
HOLD_MODES := func shift
HOLD_THREADS := 1
HOLD_PATH_LIST := flow/eco1_hold_paths.txt
HOLD_AREA_CELLS := u_regs.*
HOLD_ECO_NETS := $(ECO_LAYOUT)/rerouted.txt

# Tables carry the sign-off's corner names, which the net slack summary reads
HOLD_CORNER_slow := slow_1p08V_125C
HOLD_CORNER_typ := typ_1p20V_25C
HOLD_CORNER_fast := fast_1p32V_m40C

# The worst path of run H1, stage by stage at the fast corner, and the nets of both its clock branches
HOLD_STAGE_FROM := u_regs.point_count[14]$$_DFFE_PP0P_/CLK
HOLD_STAGE_TO := u_regs.point_count[13]$$_DFFE_PP0P_/SCD
HOLD_STAGE_NETS := u_regs.point_count[14] clk clknet_0_clk clknet_leaf_0_clk clknet_3_3_0_clk clknet_4_3_0_clk \
  clknet_5_1_0_clk clknet_6_3_0_clk clknet_7_2_0_clk clknet_8_5__f_clk clknet_leaf_46_clk clknet_1_1__f_clk \
  clknet_3_6_0_clk clknet_4_5_0_clk clknet_5_2__f_clk clknet_6_4_0_clk clknet_7_3__f_clk clknet_leaf_14_clk

ifeq ($(OWN_FILL),yes)
hold_def_drawn := $(fill_def_unfilled)
hold_def_grounded := $(fill_def_filled)
hold_spef_drawn = $(call fill_spef_unfilled,$(1))
hold_spef_grounded = $(call fill_spef_filled,$(1))

# Session on one variant's DEF and SPEF: variant, corner, mode
HOLD_SESSION = TIMING_SESSION=layout_session.tcl LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$(2))" \
  LAYOUT_DEF=$(hold_def_$(1)) SPEF_IN=$(call hold_spef_$(1),$(2)) LAYOUT_SDC=$(layout_sdc_$(3)) \
  CORNER=$(HOLD_CORNER_$(2)) MODE=$(3) VARIANT=$(1)
HOLD_RUN = timeout 1800 $(OPENROAD_EXE) -no_splash -no_init -threads $(HOLD_THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 5 $(2); exit 1; }

define hold_rules
$(HOLD_DIR)/$(1)/paths_$(3)_$(2).tsv $(HOLD_DIR)/$(1)/nets_$(3)_$(2).tsv &: $(hold_def_$(1)) $(call hold_spef_$(1),$(2)) \
    $(layout_sdc_$(3)) $(HOLD_PATH_LIST) flow/hold_paths.tcl flow/layout_session.tcl
	mkdir -p $(HOLD_DIR)/$(1)
	$(call HOLD_SESSION,$(1),$(2),$(3)) HOLD_PATHS=$(HOLD_PATH_LIST) AREA_CELLS='$(HOLD_AREA_CELLS)' \
	  PATH_TABLE=$(HOLD_DIR)/$(1)/paths_$(3)_$(2).tsv NET_TABLE=$(HOLD_DIR)/$(1)/nets_$(3)_$(2).tsv \
	  $(call HOLD_RUN,flow/hold_paths.tcl,$(HOLD_DIR)/$(1)/paths_$(3)_$(2).log)

$(HOLD_DIR)/$(1)/eco_nets/$(HOLD_CORNER_$(2))_$(3).tsv: $(hold_def_$(1)) $(call hold_spef_$(1),$(2)) $(layout_sdc_$(3)) \
    $(HOLD_ECO_NETS) flow/eco_net_slack.tcl flow/layout_session.tcl
	mkdir -p $$(@D)
	$(call HOLD_SESSION,$(1),$(2),$(3)) ECO_NETS=$(HOLD_ECO_NETS) SLACK_TABLE=$$@ \
	  $(call HOLD_RUN,flow/eco_net_slack.tcl,$$(@:.tsv=.log))
endef
$(foreach variant,$(HOLD_VARIANTS),$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(HOLD_MODES), \
  $(eval $(call hold_rules,$(variant),$(corner),$(mode))))))

HOLD_PATH_TABLES := $(foreach variant,$(HOLD_VARIANTS),$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(HOLD_MODES), \
  $(HOLD_DIR)/$(variant)/paths_$(mode)_$(corner).tsv)))
HOLD_NET_TABLES := $(subst /paths_,/nets_,$(HOLD_PATH_TABLES))
hold_eco_tables = $(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(HOLD_MODES), \
  $(HOLD_DIR)/$(1)/eco_nets/$(HOLD_CORNER_$(corner))_$(mode).tsv))

define hold_summary_rule
$(HOLD_DIR)/$(1)/eco_nets/summary.txt: $(call hold_eco_tables,$(1)) flow/eco_net_slack.py
	$(FLOW_PYTHON) flow/eco_net_slack.py $(call hold_eco_tables,$(1)) > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach variant,$(HOLD_VARIANTS),$(eval $(call hold_summary_rule,$(variant))))

# Stages and net loads of the worst path at the fast corner: variant, mode
define hold_stage_rules
$(HOLD_DIR)/$(1)/stages_$(2)_fast.rpt: $(hold_def_$(1)) $(call hold_spef_$(1),fast) $(layout_sdc_$(2)) \
    flow/path_stages.tcl flow/layout_session.tcl flow/hold_paths.mk
	mkdir -p $$(@D)
	$(call HOLD_SESSION,$(1),fast,$(2)) PATH_DELAY=min PATH_FROM='$$(HOLD_STAGE_FROM)' PATH_TO='$$(HOLD_STAGE_TO)' \
	  PATH_NETS='$$(HOLD_STAGE_NETS)' $(call HOLD_RUN,flow/path_stages.tcl,$$@.tmp)
	mv $$@.tmp $$@
endef
$(foreach variant,$(HOLD_VARIANTS),$(foreach mode,$(HOLD_MODES),$(eval $(call hold_stage_rules,$(variant),$(mode)))))

$(HOLD_DIR)/%/loads_fast.tsv: flow/spef_net_loads.py flow/hold_paths.mk
	mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spef_net_loads.py --spef $(call hold_spef_$*,fast) $(HOLD_STAGE_NETS) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
$(HOLD_DIR)/drawn/loads_fast.tsv: $(call hold_spef_drawn,fast)
$(HOLD_DIR)/grounded/loads_fast.tsv: $(call hold_spef_grounded,fast)

HOLD_STAGE_FILES := $(foreach variant,$(HOLD_VARIANTS),$(HOLD_DIR)/$(variant)/loads_fast.tsv \
  $(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/$(variant)/stages_$(mode)_fast.rpt))

# Tables of the record, named by the commit that the tree was at
$(HOLD_DIR)/hold_paths.rst: $(HOLD_PATH_TABLES) $(HOLD_NET_TABLES) $(HOLD_STAGE_FILES) \
    $(foreach variant,$(HOLD_VARIANTS),$(HOLD_DIR)/$(variant)/eco_nets/summary.txt) flow/hold_paths.py
	$(FLOW_PYTHON) flow/hold_paths.py tables --work $(HOLD_DIR) --corners $(foreach corner,$(LAYOUT_CORNERS),$(HOLD_CORNER_$(corner))) \
	  --modes $(HOLD_MODES) --commit $$(git rev-parse --short HEAD) --out $@.tmp
	mv $@.tmp $@

.PHONY: hold-paths hold-paths-selftest
hold-paths: $(HOLD_DIR)/hold_paths.rst
	cat $<

# The path session must stop on a path list that names a pin the layout lacks, the net loads on
# a net that the SPEF lacks, and the tables on a missing table, a path timed in one variant only
# and a stage report cut short
HOLD_DAMAGED := $(HOLD_DIR)/selftest
hold-paths-selftest: $(HOLD_DIR)/hold_paths.rst
	rm -rf $(HOLD_DAMAGED)
	mkdir -p $(HOLD_DAMAGED)
	sed '2s/point_count\[13\]/point_count[99]/' $(HOLD_PATH_LIST) > $(HOLD_DAMAGED)/paths.txt
	! $(call HOLD_SESSION,drawn,fast,func) HOLD_PATHS=$(HOLD_DAMAGED)/paths.txt AREA_CELLS='$(HOLD_AREA_CELLS)' \
	  PATH_TABLE=$(HOLD_DAMAGED)/paths.tsv NET_TABLE=$(HOLD_DAMAGED)/nets.tsv \
	  timeout 1800 $(OPENROAD_EXE) -no_splash -no_init -threads $(HOLD_THREADS) -exit flow/hold_paths.tcl \
	  > $(HOLD_DAMAGED)/paths.log 2>&1
	grep 'pin u_regs.point_count\[99\]\$$_DFFE_PP0P_/SCD is not in the layout' $(HOLD_DAMAGED)/paths.log
	@echo "ok   path session stops on a pin that the layout lacks"
	! $(FLOW_PYTHON) flow/spef_net_loads.py --spef $(call hold_spef_grounded,fast) $(firstword $(HOLD_STAGE_NETS)) \
	  no_such_net > $(HOLD_DAMAGED)/loads.txt
	grep '^FAIL .* has no net no_such_net$$' $(HOLD_DAMAGED)/loads.txt
	@echo "ok   net loads stop on a net that the SPEF lacks"
	$(FLOW_PYTHON) flow/hold_paths.py selftest --work $(HOLD_DIR) --damaged $(HOLD_DAMAGED) \
	  --corners $(foreach corner,$(LAYOUT_CORNERS),$(HOLD_CORNER_$(corner))) --modes $(HOLD_MODES)
else
hold-paths hold-paths-selftest:
	@echo "$@ compares a layout that holds its own fill as drawn and with its fill grounded: make $@ HANDOFF_SOURCE=NAME, NAME one of $(OWN_FILL_SOURCES)"
	@exit 1
endif
