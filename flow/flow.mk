# Layout on the ORFS make flow: floorplan to GDS, the clock skew check and the hand-off views

FLOW_BUILD := $(abspath build/flow)
FLOW_PLAN_DIR := $(FLOW_BUILD)/plan
FLOW_WORK := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/savory_edc/base
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(SYNTH_SDC)
FLOW_THREADS := 8
FLOW_PYTHON ?= python3
PLACED_DEF := $(FLOW_BUILD)/placed/$(TOP).def
LAYOUT_PICTURE := $(FLOW_BUILD)/placed/layout.png
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF_DIR := $(SRAM_DIR)/lef
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

PLATFORM_HOME := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LEF_DIR := $(PLATFORM_HOME)/lef
CHECK_FLOORPLAN_ARGS = --config flow/config.mk --lef-dir $(SRAM_LEF_DIR) \
  --tech-lef $(CELL_LEF_DIR)/sg13g2_tech.lef --cell-lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef
LAYOUT_LEFS := $(CELL_LEF_DIR)/sg13g2_tech.lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(macro).lef)

.PHONY: floorplan place cts grt route layout flow-ci flow-selftest layout-picture clean-flow FORCE
FORCE:

# Content mirror. The ORFS stages and our own stage checks go by file times, so the
# flow reads copies that change only when their content does. A fresh checkout or a
# new synthesis run with the same result then rebuilds nothing.
FLOW_MIRROR := $(FLOW_BUILD)/mirror
FLOW_FILES := config.mk floorplan.py make_tracks.tcl fastroute.tcl footprint.tcl scan_swap.tcl \
  macros.tcl rows.tcl pdn.tcl supply_taps.tcl scan_stitch.tcl macro_registers.tcl clock_tree.tcl \
  antennas.tcl
FLOOR_FILES := $(filter-out scan_stitch.tcl macro_registers.tcl clock_tree.tcl antennas.tcl,$(FLOW_FILES))

$(FLOW_MIRROR)/%: flow/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(FLOW_MIRROR)/netlist.v: $(FLOW_NETLIST) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(FLOW_MIRROR)/constraints.sdc: $(FLOW_SDC) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(FLOW_MIRROR)/constraints/%: constraints/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# The flow's own makefile is not safe for parallel jobs, so it runs serially and its
# tools take the threads.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_MIRROR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_PLAN_DIR=$(FLOW_PLAN_DIR) FLOW_SDC=$(FLOW_MIRROR)/constraints.sdc \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) -j 1 \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_PLAN_DIR)/plan.tcl: $(FLOW_MIRROR)/floorplan.py $(FLOW_MIRROR)/config.mk
	$(FLOW_PYTHON) $(FLOW_MIRROR)/floorplan.py --config $(FLOW_MIRROR)/config.mk \
	  --lef-dir $(SRAM_LEF_DIR) --out $(FLOW_PLAN_DIR)

# A new netlist, constraint set, plan, setting or floorplan script starts the layout afresh.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_MIRROR)/netlist.v $(FLOW_MIRROR)/constraints.sdc \
    $(FLOW_PLAN_DIR)/plan.tcl $(addprefix $(FLOW_MIRROR)/,$(FLOOR_FILES))
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_MIRROR)/constraints.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_MIRROR)/netlist.v $@

# The flow does not follow its hooks, so a stage whose hook changed loses its result here
# and the flow redoes it with every stage after it.
STAGE_HOOKS := scan_stitch.tcl:3_1_place_gp_skip_io macro_registers.tcl:3_3_place_gp clock_tree.tcl:4_1_cts \
  antennas.tcl:5_1_grt
.PHONY: flow-inputs
flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(addprefix $(FLOW_MIRROR)/,$(FLOW_FILES))
	@for entry in $(STAGE_HOOKS); do \
	  hook=$(FLOW_MIRROR)/$${entry%%:*}; result=$(FLOW_RESULTS)/$${entry##*:}.odb; \
	  if [ -f $$result ] && [ $$hook -nt $$result ]; then echo "$${entry%%:*} changed: redo from $${entry##*:}"; rm -f $$result; fi; \
	done

floorplan place cts grt route: flow-inputs
	$(ORFS_MAKE) $@

# Final layout: DEF, GDS and netlist, copied only when their content changes, so that
# the checks and views behind them rebuild only then
FLOW_FINAL := $(FLOW_BUILD)/final
FINAL_DEF := $(FLOW_FINAL)/$(TOP).def
FINAL_GDS := $(FLOW_FINAL)/$(TOP).gds
FINAL_NETLIST := $(FLOW_FINAL)/$(TOP).v

# The flow merges the GDS on every call of its finish target, so the merge is asked for
# only when the final DEF is newer than the GDS.
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/savory_edc/base
.PHONY: flow-finish
flow-finish: flow-inputs
	$(ORFS_MAKE) $(FLOW_LOGS)/6_report.log
	@if [ ! -f $(FLOW_RESULTS)/6_final.gds ] || [ $(FLOW_RESULTS)/6_final.def -nt $(FLOW_RESULTS)/6_final.gds ]; then \
	  $(ORFS_MAKE) gds; fi
	$(ORFS_MAKE) elapsed

$(FLOW_FINAL)/$(TOP).%: flow-finish
	@mkdir -p $(@D)
	@cmp -s $(FLOW_RESULTS)/6_final.$* $@ || cp $(FLOW_RESULTS)/6_final.$* $@

# The floorplan check holds the routed layout to the plan too, wires in the notch included
$(FLOW_FINAL)/floorplan_check.log: $(FINAL_DEF) $(FLOW_MIRROR)/check_floorplan.py $(FLOW_MIRROR)/config.mk
	$(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(FINAL_DEF) > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/savory_edc/base
layout: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FLOW_FINAL)/floorplan_check.log
	@echo "router violations: $$(grep -c '^violation type' $(FLOW_REPORTS)/5_route_drc.rpt)"
	@grep 'ANT-000[12]' $(FLOW_LOGS)/5_2_route.log | tail -n 2
	@tail -n 1 $(FLOW_FINAL)/floorplan_check.log
	@ls -l $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

# Corners: liberty files and the capacitance factor on the kit's extraction rules
LAYOUT_CORNERS := slow typ fast
CORNER_CELLS_slow := slow_1p08V_125C
CORNER_CELLS_typ := typ_1p20V_25C
CORNER_CELLS_fast := fast_1p32V_m40C
CORNER_SRAMS_slow := slow_1p08V_125C
CORNER_SRAMS_typ := typ_1p20V_25C
CORNER_SRAMS_fast := fast_1p32V_m55C
CAP_FACTOR_slow := 1.12
CAP_FACTOR_typ := 1.0
CAP_FACTOR_fast := 0.88
RCX_RULES_FILE := $(PLATFORM_HOME)/IHP_rcx_patterns.rules
corner_libs = $(PLATFORM_HOME)/lib/sg13g2_stdcell_$(CORNER_CELLS_$(1)).lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(CORNER_SRAMS_$(1)).lib)

# Source of the hand-off set. By default it is the frozen layout in build/flow/final, and the set
# goes to build/flow/handoff. HANDOFF_SOURCE=NAME takes another routed database from
# build/NAME/final (an ECO), with the chain file of its flow results in build/NAME/layout, and
# writes its set and work files under build/NAME. Any of the variables below can be given on
# its own as well.
HANDOFF_SOURCE ?=
ifeq ($(HANDOFF_SOURCE),)
HANDOFF_DB_DIR ?= $(FLOW_FINAL)
HANDOFF_OUT ?= $(FLOW_BUILD)
HANDOFF_WORK ?= $(FLOW_FINAL)
HANDOFF_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
HANDOFF_RTL ?= rtl
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
else
HANDOFF_DB_DIR ?= $(abspath build/$(HANDOFF_SOURCE)/final)
HANDOFF_OUT ?= $(abspath build/$(HANDOFF_SOURCE))
HANDOFF_WORK ?= $(HANDOFF_OUT)/handoff_work
HANDOFF_CHAINS ?= $(abspath build/$(HANDOFF_SOURCE)/layout/scan_chains.txt)
HANDOFF_RTL ?= build/$(HANDOFF_SOURCE)/src/rtl
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_$(HANDOFF_SOURCE)
HANDOFF_SPARES ?= $(wildcard build/$(HANDOFF_SOURCE)/layout/spares.txt)
endif
HANDOFF_DEF ?= $(HANDOFF_DB_DIR)/$(TOP).def
HANDOFF_GDS ?= $(HANDOFF_DB_DIR)/$(TOP).gds
HANDOFF_NETLIST ?= $(HANDOFF_DB_DIR)/$(TOP).v
HANDOFF ?= $(HANDOFF_OUT)/handoff
IR_OUT ?= $(HANDOFF_OUT)/ir
# The revision comes from the ID register of the source's RTL unless it is given here
HANDOFF_REVISION ?=
# The LEF of the frozen database's set, which every other set's LEF is compared with
FROZEN_HANDOFF := $(FLOW_BUILD)/handoff

# Core clock skew over every clk sink and the macros' lead, one session per corner:
# corner, DEF, skew limit, lead limit, SPEF
CLOCK_SKEW_LIMIT := 0.6
MACRO_LEAD_LIMIT := 0.4
CLOCK_SKEW_CHECK = SKEW_LEFS="$(LAYOUT_LEFS)" SKEW_LIBS="$(call corner_libs,$(1))" SKEW_DEF=$(2) \
  SKEW_SDC=$(FLOW_MIRROR)/constraints.sdc SKEW_RCX_RULES=$(RCX_RULES_FILE) SKEW_CAP_FACTOR=$(CAP_FACTOR_$(1)) \
  SKEW_CORNER=$(1) CORE_CLOCK=clk CLOCK_SKEW_LIMIT=$(3) MACRO_LEAD_LIMIT=$(4) SKEW_SPEF=$(5) \
  timeout 1200 openroad -exit -no_init -threads 2 flow/check_clock_skew.tcl

# The check runs on the hand-off source's layout, the frozen one by default
$(HANDOFF_WORK)/clock_skew_%.log: $(HANDOFF_DEF) $(FLOW_MIRROR)/constraints.sdc $(FLOW_MIRROR)/check_clock_skew.tcl
	mkdir -p $(@D)
	$(call CLOCK_SKEW_CHECK,$*,$(HANDOFF_DEF),$(CLOCK_SKEW_LIMIT),$(MACRO_LEAD_LIMIT),$(HANDOFF_WORK)/clock_skew_$*.spef) \
	  > $@.tmp 2>&1 || { grep -E '^(FAIL|PASS)' $@.tmp; exit 1; }
	grep -E '^(PASS|Corner|  (register|earliest|latest))' $@.tmp
	rm -f $(HANDOFF_WORK)/clock_skew_$*.spef
	mv $@.tmp $@

.PHONY: clock-skew clock-skew-selftest
clock-skew: $(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_WORK)/clock_skew_$(corner).log)

# The skew check must fail on a skew limit of 0.01 ns, on a lead limit of 0.05 ns, and on
# a layout with one register's clock detoured through six buffers
SKEW_DAMAGED := $(FLOW_BUILD)/skew_damaged
clock-skew-selftest: $(FINAL_DEF)
	rm -rf $(SKEW_DAMAGED)
	mkdir -p $(SKEW_DAMAGED)
	! $(call CLOCK_SKEW_CHECK,slow,$(FINAL_DEF),0.01,$(MACRO_LEAD_LIMIT),$(SKEW_DAMAGED)/limit.spef) \
	  > $(SKEW_DAMAGED)/limit.log 2>&1
	grep '^FAIL clock skew at slow' $(SKEW_DAMAGED)/limit.log
	@echo "ok   clock skew check fails on a skew limit of 0.01 ns"
	! $(call CLOCK_SKEW_CHECK,slow,$(FINAL_DEF),$(CLOCK_SKEW_LIMIT),0.05,$(SKEW_DAMAGED)/lead.spef) \
	  > $(SKEW_DAMAGED)/lead.log 2>&1
	grep '^FAIL macro clock lead at slow' $(SKEW_DAMAGED)/lead.log
	@echo "ok   clock skew check fails on a lead limit of 0.05 ns"
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) DAMAGED_DEF=$(SKEW_DAMAGED)/detour.def \
	  timeout 600 openroad -exit -no_init flow/test_clock_skew.tcl > $(SKEW_DAMAGED)/damage.log 2>&1
	! $(call CLOCK_SKEW_CHECK,slow,$(SKEW_DAMAGED)/detour.def,$(CLOCK_SKEW_LIMIT),$(MACRO_LEAD_LIMIT),$(SKEW_DAMAGED)/detour.spef) \
	  > $(SKEW_DAMAGED)/detour.log 2>&1
	grep '^FAIL clock skew at slow' $(SKEW_DAMAGED)/detour.log
	@echo "ok   clock skew check fails on a detoured register clock"


# Extraction, parasitics and slack at each corner from the source's DEF, with the
# constraints of each mode as sign-off reads them
FUNC_LAYOUT_SDC := $(HANDOFF_WORK)/func.sdc
SHIFT_SDC := $(HANDOFF_WORK)/shift.sdc

# Each mode's file with the common constraints inlined: mode file, output
INLINE_SDC = echo "\# Generated by make from $(1), with constraints/common.sdc inlined" > $(2) && \
  sed -e '/^source \[file join \[file dirname \[info script\]\] common.sdc\]$$/{r $(FLOW_MIRROR)/constraints/common.sdc' -e 'd}' \
    $(FLOW_MIRROR)/$(1) >> $(2) && grep -q '^create_clock' $(2) && ! grep -n 'info script' $(2)

$(FUNC_LAYOUT_SDC): $(FLOW_MIRROR)/constraints/func.sdc $(FLOW_MIRROR)/constraints/common.sdc
	mkdir -p $(@D)
	$(call INLINE_SDC,constraints/func.sdc,$@)

$(SHIFT_SDC): $(FLOW_MIRROR)/constraints/shift.sdc $(FLOW_MIRROR)/constraints/common.sdc
	mkdir -p $(@D)
	$(call INLINE_SDC,constraints/shift.sdc,$@)

TIMING_SESSION = LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$(1))" LAYOUT_DEF=$(HANDOFF_DEF) \
  CORNER=$(1) MODE=$(2) TIMING_REPORT=$(HANDOFF_WORK)/timing_$(2)_$(1).rpt \
  timeout 1800 openroad -exit -no_init -threads 2 flow/report_timing.tcl > $(HANDOFF_WORK)/timing_$(2)_$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/timing_$(2)_$(1).log; exit 1; }

$(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/timing_func_%.rpt: $(HANDOFF_DEF) $(FUNC_LAYOUT_SDC) $(FLOW_MIRROR)/report_timing.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	LAYOUT_SDC=$(FUNC_LAYOUT_SDC) RCX_RULES=$(RCX_RULES_FILE) CAP_FACTOR=$(CAP_FACTOR_$*) \
	  SPEF_OUT=$(HANDOFF)/$(TOP)_$*.spef $(call TIMING_SESSION,$*,func)
	grep -A7 '^Corner' $(HANDOFF_WORK)/timing_func_$*.rpt

$(HANDOFF_WORK)/timing_shift_%.rpt: $(HANDOFF_DEF) $(HANDOFF)/$(TOP)_%.spef $(SHIFT_SDC) $(FLOW_MIRROR)/report_timing.tcl
	LAYOUT_SDC=$(SHIFT_SDC) SPEF_IN=$(HANDOFF)/$(TOP)_$*.spef $(call TIMING_SESSION,$*,shift)
	grep -A7 '^Corner' $@

.PHONY: timing
timing: $(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_WORK)/timing_func_$(corner).rpt $(HANDOFF_WORK)/timing_shift_$(corner).rpt)

# Liberty per mode and corner, a max and a min view, one corner per session. The writer times
# the routed netlist with each SPEF, as drawn and with the chip's metal fill, from the mode's
# constraints without the ports' driving cells, shifts its tables toward the drivers and loads
# of the full constraints where these are worse than the ramps, and keeps the worse value of the
# two in every entry. It also writes the views of each SPEF alone into MODEL_PASSES, for the
# model comparison's self-test. The functional views are savory_edc_CORNER_{max,min}.lib, the
# shift views savory_edc_CORNER_shift_{max,min}.lib.
VIEW_MODES := func shift
view_suffix_func :=
view_suffix_shift := _shift
layout_sdc_func := $(FUNC_LAYOUT_SDC)
layout_sdc_shift := $(SHIFT_SDC)
model_sdc = $(HANDOFF_WORK)/model$(view_suffix_$(1)).sdc
view_name = $(TOP)_$(2)$(view_suffix_$(1))
MODEL_PASSES := $(HANDOFF_WORK)/model_passes

define liberty_view_rules
$(call model_sdc,$(1)): $(layout_sdc_$(1))
	grep -v '^set_driving_cell' $$< > $$@

$(foreach corner,$(LAYOUT_CORNERS),$(call liberty_view_rule,$(1),$(corner)))
endef

define liberty_view_rule
$(HANDOFF)/$(call view_name,$(1),$(2))_max.lib $(HANDOFF)/$(call view_name,$(1),$(2))_min.lib \
    $(MODEL_PASSES)/drawn/$(call view_name,$(1),$(2))_max.lib &: $(HANDOFF_DEF) $(HANDOFF)/$(TOP)_$(2).spef \
    $(HANDOFF)/$(TOP)_$(2)_filled.spef $(call model_sdc,$(1)) $(layout_sdc_$(1)) $(FLOW_MIRROR)/liberty_model.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$(2))" LAYOUT_DEF=$(HANDOFF_DEF) \
	  MODEL_SDC=$(call model_sdc,$(1)) DRIVER_SDC=$(layout_sdc_$(1)) MODE=$(1) CORNER=$(2) DESIGN=$(TOP) \
	  SPEF_INPUTS="drawn $(HANDOFF)/$(TOP)_$(2).spef filled $(HANDOFF)/$(TOP)_$(2)_filled.spef" \
	  MODEL_MAX=$(HANDOFF)/$(call view_name,$(1),$(2))_max.lib MODEL_MIN=$(HANDOFF)/$(call view_name,$(1),$(2))_min.lib \
	  MODEL_PASSES=$(MODEL_PASSES) timeout 2400 openroad -exit -no_init -threads 1 $(FLOW_MIRROR)/liberty_model.tcl \
	  > $(HANDOFF_WORK)/model_$(2)$(view_suffix_$(1)).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/model_$(2)$(view_suffix_$(1)).log; exit 1; }
	grep -E '^(\w+ anchor shift|envelope)' $(HANDOFF_WORK)/model_$(2)$(view_suffix_$(1)).log
	grep -q 'cell ($(TOP))' $(HANDOFF)/$(call view_name,$(1),$(2))_max.lib
	grep -q 'cell ($(TOP))' $(HANDOFF)/$(call view_name,$(1),$(2))_min.lib

endef
$(foreach mode,$(VIEW_MODES),$(eval $(call liberty_view_rules,$(mode))))

# Block LEF: the abstract's pins, and obstructions over the L alone
$(HANDOFF)/$(TOP).lef: $(HANDOFF_DEF) $(FLOW_MIRROR)/abstract.tcl $(FLOW_MIRROR)/block_lef.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(HANDOFF_DEF) ABSTRACT_OUT=$(HANDOFF_WORK)/abstract.lef \
	  timeout 1200 openroad -exit -no_init flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(FLOW_PYTHON) flow/block_lef.py --abstract $(HANDOFF_WORK)/abstract.lef --def $(HANDOFF_DEF) \
	  --tech-lef $(CELL_LEF_DIR)/sg13g2_tech.lef --out $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Scan chains as stitched, held to the hand-off netlist: eight chains on their clocks and every
# scan flop in one of them. Spare flops (spare_*) are left unchained on purpose and are only counted.
# A source whose ECO put a spare flop into a chain gives patterns that leave that flop out.
HANDOFF_UNCHAINED ?= $(or $(HANDOFF_UNCHAINED_$(HANDOFF_SOURCE)),--unchained 'spare_*')
$(HANDOFF)/$(TOP)_scan_chains.txt: $(HANDOFF_CHAINS) $(HANDOFF)/$(TOP).v checks/scan_chains.py
	$(FLOW_PYTHON) checks/scan_chains.py $(HANDOFF_UNCHAINED) $< $(HANDOFF)/$(TOP).v > /dev/null
	cp $< $@

# Hand-off constraints in plain SDC. A session per mode and corner reads the project's constraints
# onto the routed netlist and its SPEF and writes them out with the port budgets resolved against
# the reference registers that the sign-off helper picks. A mode whose corners agree gets one
# file, otherwise one per corner. The summary names the reference pins.
HANDOFF_MODES := func shift
HANDOFF_SDC_WORK := $(HANDOFF_WORK)/handoff_sdc
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl
RESOLVE_SDC = CORNER_LIBS="$(call corner_libs,$(2))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_TOP=$(TOP) \
  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(2).spef MODE_SDC=$(FLOW_MIRROR)/constraints/$(1).sdc \
  SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER) HANDOFF_SDC_OUT=$(HANDOFF_SDC_WORK)/$(1)_$(2).sdc \
  timeout 1200 sta -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF_SDC_WORK)/$(1)_$(2).log 2>&1 \
  || { tail -n 20 $(HANDOFF_SDC_WORK)/$(1)_$(2).log; exit 1; }
RESOLVE_INPUTS = $(HANDOFF_NETLIST) $(FLOW_MIRROR)/constraints/common.sdc $(FLOW_MIRROR)/handoff_sdc.tcl

$(HANDOFF_SDC_WORK)/func_%.sdc: $(HANDOFF)/$(TOP)_%.spef $(FLOW_MIRROR)/constraints/func.sdc $(RESOLVE_INPUTS)
	mkdir -p $(@D)
	$(call RESOLVE_SDC,func,$*)

$(HANDOFF_SDC_WORK)/shift_%.sdc: $(HANDOFF)/$(TOP)_%.spef $(FLOW_MIRROR)/constraints/shift.sdc $(RESOLVE_INPUTS)
	mkdir -p $(@D)
	$(call RESOLVE_SDC,shift,$*)

$(HANDOFF_SDC_WORK)/%.txt: $(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_SDC_WORK)/%_$(corner).sdc) $(FLOW_MIRROR)/handoff_sdc.py
	mkdir -p $(HANDOFF)
	$(FLOW_PYTHON) flow/handoff_sdc.py combine --mode $* --source constraints/$*.sdc --out-dir $(HANDOFF) \
	  $(foreach corner,$(LAYOUT_CORNERS),--corner $(corner)=$(HANDOFF_SDC_WORK)/$*_$(corner).sdc) > $@.tmp
	cat $@.tmp
	mv $@.tmp $@

HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_WORK)/$(mode).txt)
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_SDC_WORK)/$(mode)_$(corner).sdc))
# A max and a min Liberty view per mode and corner, which the read-back takes as a pair by name
HANDOFF_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(LAYOUT_CORNERS), \
  $(HANDOFF)/$(call view_name,$(mode),$(corner))_max.lib $(HANDOFF)/$(call view_name,$(mode),$(corner))_min.lib))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF_CONSTRAINTS) $(HANDOFF_MODELS) \
  $(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(HANDOFF)/$(TOP)_$(corner)_filled.spef)

# Power grid description by query of the source's DEF: strap regions, via stacks, macro grids and
# supply pins, as JSON and CSV
HANDOFF_GRID := $(addprefix $(HANDOFF)/$(TOP)_,grid.json straps.csv supply_pins.csv)
GRID_DESCRIPTION = GRID_LEFS="$(LAYOUT_LEFS)" GRID_DEF=$(1) GRID_OUT=$(2) GRID_COMMIT=$$(git rev-parse HEAD) \
  timeout 600 openroad -python -exit flow/grid_description.py

$(HANDOFF_GRID) &: $(HANDOFF_DEF) $(FLOW_MIRROR)/grid_description.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call GRID_DESCRIPTION,$(HANDOFF_DEF),$(HANDOFF)) > $(HANDOFF_WORK)/grid_description.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/grid_description.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/grid_description.log

# Read-back of every view, LEF and GDS in KLayout, Liberty, SPEF and both sets of constraints in
# OpenSTA: hand-off folder, corners, work folder, report, modes. Every mode's Liberty views are
# read back against that mode's netlist session.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
READBACK = $(KLAYOUT_PYTHON) flow/handoff_readback.py check --handoff $(1) --netlist $(1)/$(TOP).v \
  --def $(HANDOFF_DEF) $(foreach mode,$(5),--mode $(mode)=$(FLOW_MIRROR)/constraints/$(mode).sdc) \
  $(foreach mode,$(5),--views $(mode)=$(view_suffix_$(mode))) \
  $(foreach corner,$(2),--corner "$(corner)=$(call corner_libs,$(corner))") --jobs 3 --work $(3) --report $(4)
READBACK_INPUTS := $(HANDOFF_DEF) $(addprefix $(FLOW_MIRROR)/,handoff_readback.py handoff_readback.tcl handoff_sdc.py \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) constraints/common.sdc)

# The report is kept whatever its verdict, for the self-test, as long as the read-back finished.
# The hand-off folder gets it only when every check passed.
READBACK_REPORT := $(HANDOFF_WORK)/readback.txt
$(READBACK_REPORT): $(HANDOFF_VIEWS) $(READBACK_INPUTS)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(HANDOFF_WORK)/readback $@.tmp
	$(call READBACK,$(HANDOFF),$(LAYOUT_CORNERS),$(HANDOFF_WORK)/readback,$@.tmp,$(HANDOFF_MODES)) \
	  > $(HANDOFF_WORK)/readback.log 2>&1; \
	  grep -qE '^READBACK (PASS|FAIL):' $@.tmp || { tail -n 20 $(HANDOFF_WORK)/readback.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF)/readback.txt: $(READBACK_REPORT)
	rm -f $@
	grep -E '^(note|READBACK)' $<
	@grep -q '^READBACK PASS' $< || { grep '^FAIL' $<; exit 1; }
	cp $< $@

.PHONY: handoff handoff-package handoff-selftest integration-tables
handoff: $(HANDOFF_VIEWS) $(HANDOFF_GRID) $(HANDOFF)/$(TOP)_scan_chains.txt $(HANDOFF)/readback.txt \
    $(if $(HANDOFF_SPARES),$(HANDOFF)/$(TOP)_spares.txt)
	@ls -l $(HANDOFF)

# Spare cells for the chip's metal-only fixes, each of them checked to be in the layout
$(HANDOFF)/$(TOP)_spares.txt: $(HANDOFF_SPARES) $(HANDOFF_DEF) flow/spare_table.py
	$(FLOW_PYTHON) flow/spare_table.py $< --def $(HANDOFF_DEF) --run check > /dev/null
	cp $< $@

# The spare check must fail on a list that names a cell the layout lacks
.PHONY: spare-table-selftest
spare-table-selftest: $(HANDOFF)/$(TOP)_spares.txt
	mkdir -p $(HANDOFF_WORK)/spares_damaged
	sed '2s/^spare_[0-9]*_/spare_9999_/' $< > $(HANDOFF_WORK)/spares_damaged/spares.txt
	! $(FLOW_PYTHON) flow/spare_table.py $(HANDOFF_WORK)/spares_damaged/spares.txt --def $(HANDOFF_DEF) --run check \
	  > $(HANDOFF_WORK)/spares_damaged/check.log 2>&1
	grep -q 'spare cells are not in' $(HANDOFF_WORK)/spares_damaged/check.log
	@echo "ok   spare check fails on a spare cell that the layout lacks"

# The spare cluster table of the integration notes, from a run that the run table names
.PHONY: spare-table
spare-table: $(HANDOFF)/$(TOP)_spares.txt
	@test -n "$(RUN)" || { echo "Name the run that made the hand-off folder: make spare-table RUN=..."; exit 1; }
	$(FLOW_PYTHON) flow/spare_table.py $< --def $(HANDOFF_DEF) --run "$(RUN)" --doc doc/integration.rst

# The IR maps and the manifest need the sign-off run of the source, so they come after it. The
# manifest is written on every call, since the commit and the state of the tree change without
# any file.
IR_REPORT_DIR := $(IR_OUT)
IR_FILES := $(addprefix $(IR_REPORT_DIR)/,ir_virus_vdd.png ir_virus_vss.png virus_windows.csv)
HANDOFF_IR := $(addprefix $(HANDOFF)/,virus_VDD.png virus_VSS.png virus_windows.csv)
SIGNOFF_REPORT := $(HANDOFF_SIGNOFF)/report.json

$(IR_FILES):
	@echo "$@ is missing: make ir-report writes it from the sign-off runs"; exit 1

$(HANDOFF)/virus_VDD.png: $(IR_REPORT_DIR)/ir_virus_vdd.png
$(HANDOFF)/virus_VSS.png: $(IR_REPORT_DIR)/ir_virus_vss.png
$(HANDOFF)/virus_windows.csv: $(IR_REPORT_DIR)/virus_windows.csv
$(HANDOFF_IR):
	mkdir -p $(@D)
	cp $< $@

handoff-package: handoff $(HANDOFF_IR) $(SIGNOFF_REPORT)
	rm -f $(HANDOFF)/MANIFEST.txt
	$(KLAYOUT_PYTHON) flow/handoff_readback.py manifest --handoff $(HANDOFF) --signoff $(SIGNOFF_REPORT) \
	  --source-def $(HANDOFF_DEF) --id-rtl $(HANDOFF_RTL)/control_regs.sv \
	  $(if $(HANDOFF_REVISION),--revision $(HANDOFF_REVISION)) --reference-lef $(FROZEN_HANDOFF)/$(TOP).lef \
	  $(MANIFEST_OPTIONS) --out $(HANDOFF)/MANIFEST.txt
	@sed -n '1,/^$$/p' $(HANDOFF)/MANIFEST.txt

# The read-back must fail on a LEF without one pin, a GDS with a shape in the notch, a slow SPEF
# without one loaded net, a slow functional SDC that sources the helper and gives one input 2 ps
# more budget, and a slow model with 8 ns of setup on one input and 50 ps of optimism at one
# output, each on a line that passed on the undamaged views. The damaged model is a max/min pair
# with pg_pin supplies, which must read and pass. The grid description must list straps added
# over part of the core as a region of their own, the chain check must fail on a chain
# file without one flop, and the manifest must stop on a revision that the RTL does not hold.
HANDOFF_DAMAGED := $(HANDOFF_OUT)/handoff_damaged
handoff-selftest: $(READBACK_REPORT) $(HANDOFF_GRID) $(HANDOFF)/$(TOP)_scan_chains.txt
	rm -rf $(HANDOFF_DAMAGED)
	$(KLAYOUT_PYTHON) flow/test_handoff_readback.py damage --handoff $(HANDOFF) --def $(HANDOFF_DEF) \
	  --report $(READBACK_REPORT) --ports $(HANDOFF_WORK)/readback/ports.csv --damaged $(HANDOFF_DAMAGED)/views
	! $(call READBACK,$(HANDOFF_DAMAGED)/views,slow,$(HANDOFF_DAMAGED)/readback,$(HANDOFF_DAMAGED)/readback.txt,func) \
	  > $(HANDOFF_DAMAGED)/readback.log 2>&1
	$(KLAYOUT_PYTHON) flow/test_handoff_readback.py verify --expected $(HANDOFF_DAMAGED)/views/expected.json \
	  --report $(READBACK_REPORT) --damaged-report $(HANDOFF_DAMAGED)/readback.txt
	$(call GRID_DESCRIPTION,$(HANDOFF_DAMAGED)/views/$(TOP)_extra_straps.def,$(HANDOFF_DAMAGED)/grid) \
	  > $(HANDOFF_DAMAGED)/grid.log 2>&1 || { tail -n 20 $(HANDOFF_DAMAGED)/grid.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/test_handoff_readback.py grid --grid $(HANDOFF_DAMAGED)/grid/$(TOP)_grid.json
	perl -pe 's/^(chain 3 \S+ )(\d+) \{[^}]*\} /$$1 . ($$2 - 1) . " "/e' $(HANDOFF)/$(TOP)_scan_chains.txt \
	  > $(HANDOFF_DAMAGED)/scan_chains.txt
	! cmp -s $(HANDOFF)/$(TOP)_scan_chains.txt $(HANDOFF_DAMAGED)/scan_chains.txt
	! $(FLOW_PYTHON) checks/scan_chains.py $(HANDOFF_UNCHAINED) $(HANDOFF_DAMAGED)/scan_chains.txt $(HANDOFF)/$(TOP).v \
	  > $(HANDOFF_DAMAGED)/scan_chains.log 2>&1
	grep -E '^1 scan flops of the netlist are in no chain' $(HANDOFF_DAMAGED)/scan_chains.log
	@echo "ok   chain check fails on a chain file without the first flop of chain 3"
	! $(KLAYOUT_PYTHON) flow/handoff_readback.py manifest --handoff $(HANDOFF) --signoff $(SIGNOFF_REPORT) \
	  --source-def $(HANDOFF_DEF) --id-rtl $(HANDOFF_RTL)/control_regs.sv --revision 0x7F \
	  --reference-lef $(FROZEN_HANDOFF)/$(TOP).lef --out $(HANDOFF_DAMAGED)/MANIFEST.txt > $(HANDOFF_DAMAGED)/manifest.log 2>&1
	grep 'revision 0x7F given, but the ID register of .* holds revision' $(HANDOFF_DAMAGED)/manifest.log
	test ! -e $(HANDOFF_DAMAGED)/MANIFEST.txt
	@echo "ok   manifest stops on a revision that the RTL's ID register does not hold"

# Every port of the Liberty views against the netlist at every corner, in both modes, once with
# the as-drawn SPEF and once with the SPEF under the chip's metal fill: the views' slack may lie at
# most 20 ps above the netlist's, for setup and for hold, against both. Both sides are timed over
# the range of the views' tables: the clocks and the other inputs each at the smallest and largest
# slew of the tables (within max_transition) and with the constraints' driving cells, and the
# outputs at the smallest and largest load (within max_capacitance), the constraints' load, 0.005
# and 0.08 pF. The self-test lowers res_ready's setup at the slow corner by 50 ps, the entry of
# ENTRY_DAMAGE_INPUT's setup tables at the largest clock and input slew by 50 ps, and pix_ready's
# delay in the load columns above 0.020 pF, and must see the comparison fail at those ports,
# ENTRY_DAMAGE_INPUT at that slew alone and pix_ready only at the higher loads. It must see the
# slow max view of the as-drawn parasitics alone fail against the filled netlist, and pass against
# the netlist as drawn. In the shift views it lowers the setup of SHIFT_DAMAGE_INPUT and the delays
# of SHIFT_DAMAGE_OUTPUT by 50 ps at the slow corner, and must see both fail.
MODEL_COMPARE_JOBS ?= 4
MODEL_COMPARE = $(FLOW_PYTHON) flow/model_compare.py check --handoff $(HANDOFF) --models $(1) --netlist $(HANDOFF)/$(TOP).v \
  $(foreach mode,$(5),--mode $(mode)=$(layout_sdc_$(mode)) --views $(mode)=$(view_suffix_$(mode))) \
  $(foreach corner,$(2),--corner "$(corner)=$(call corner_libs,$(corner))") \
  --parasitics drawn= --parasitics filled=_filled --jobs $(MODEL_COMPARE_JOBS) --work $(3) --report $(4)
MODEL_DAMAGED := $(HANDOFF_OUT)/model_damaged
ENTRY_DAMAGE_INPUT := reg_req
SHIFT_DAMAGE_INPUT := scan_in[1]
SHIFT_DAMAGE_OUTPUT := scan_out[7]

$(HANDOFF_WORK)/model_compare.txt: $(HANDOFF_VIEWS) $(FUNC_LAYOUT_SDC) $(SHIFT_SDC) $(FLOW_MIRROR)/model_compare.py \
    $(FLOW_MIRROR)/model_compare.tcl
	rm -rf $(HANDOFF_WORK)/model_compare
	$(call MODEL_COMPARE,$(HANDOFF),$(LAYOUT_CORNERS),$(HANDOFF_WORK)/model_compare,$@.tmp,$(VIEW_MODES)) \
	  > $(HANDOFF_WORK)/model_compare.log 2>&1 || { grep -E '^(FAIL|MODEL)' $(HANDOFF_WORK)/model_compare.log; exit 1; }
	grep -E '^MODEL' $@.tmp
	mv $@.tmp $@

.PHONY: model-compare model-compare-selftest
model-compare: $(HANDOFF_WORK)/model_compare.txt

model-compare-selftest: $(HANDOFF_WORK)/model_compare.txt $(MODEL_PASSES)/drawn/$(TOP)_slow_max.lib
	rm -rf $(MODEL_DAMAGED)
	$(FLOW_PYTHON) flow/model_compare.py damage --models $(HANDOFF) --corner slow --port res_ready \
	  --amount 0.05 --out $(MODEL_DAMAGED)/views
	$(FLOW_PYTHON) flow/model_compare.py damage --models $(MODEL_DAMAGED)/views --corner slow --port '$(ENTRY_DAMAGE_INPUT)' \
	  --entry=-1,-1 --amount 0.05 --out $(MODEL_DAMAGED)/views
	$(FLOW_PYTHON) flow/model_compare.py damage --models $(MODEL_DAMAGED)/views --corner slow --port pix_ready \
	  --above 0.02 --amount 0.05 --out $(MODEL_DAMAGED)/views
	! $(call MODEL_COMPARE,$(MODEL_DAMAGED)/views,slow,$(MODEL_DAMAGED)/work,$(MODEL_DAMAGED)/report.txt,func) \
	  > $(MODEL_DAMAGED)/compare.log 2>&1
	grep -E '^FAIL func slow (drawn|filled) result inputs setup: .*\(res_ready\)' $(MODEL_DAMAGED)/report.txt
	grep -E '^FAIL func slow (drawn|filled) pixel outputs setup at 0.080 pF: .*\(pix_ready\)' $(MODEL_DAMAGED)/report.txt
	test $$(grep -cE '^PASS func slow (drawn|filled) pixel outputs setup: ' $(MODEL_DAMAGED)/report.txt) -eq 2
	test $$(grep -cE '^PASS func slow (drawn|filled) pixel outputs setup at 0.005 pF: ' $(MODEL_DAMAGED)/report.txt) -eq 2
	grep -E '^FAIL func slow (drawn|filled) register inputs setup at clock 0.320 ns, inputs 0.640 ns, SDC load: .*\($(ENTRY_DAMAGE_INPUT)\)' \
	  $(MODEL_DAMAGED)/report.txt
	test $$(grep -cE '^PASS func slow (drawn|filled) register inputs setup: ' $(MODEL_DAMAGED)/report.txt) -eq 2
	@echo "ok   model comparison fails on a slow view 50 ps optimistic at res_ready"
	@echo "ok   model comparison fails on one setup entry of $(ENTRY_DAMAGE_INPUT) 50 ps short, at the largest clock and input slew alone"
	@echo "ok   model comparison fails on slow pix_ready delays 50 ps short above 0.020 pF, not at 0.005 pF or the constraints' load"
	mkdir -p $(MODEL_DAMAGED)/drawn_views
	cp $(MODEL_PASSES)/drawn/$(TOP)_slow_max.lib $(HANDOFF)/$(TOP)_slow_min.lib $(MODEL_DAMAGED)/drawn_views/
	! $(call MODEL_COMPARE,$(MODEL_DAMAGED)/drawn_views,slow,$(MODEL_DAMAGED)/drawn_work,$(MODEL_DAMAGED)/drawn_report.txt,func) \
	  > $(MODEL_DAMAGED)/drawn_compare.log 2>&1
	grep -E '^FAIL func slow filled .* setup' $(MODEL_DAMAGED)/drawn_report.txt
	! grep -E '^FAIL func slow drawn' $(MODEL_DAMAGED)/drawn_report.txt
	@echo "ok   model comparison fails on a slow max view of the as-drawn parasitics against the filled netlist"
	$(FLOW_PYTHON) flow/model_compare.py damage --models $(HANDOFF) --suffix _shift --corner slow \
	  --port '$(SHIFT_DAMAGE_INPUT)' --amount 0.05 --out $(MODEL_DAMAGED)/shift_views
	$(FLOW_PYTHON) flow/model_compare.py damage --models $(MODEL_DAMAGED)/shift_views --suffix _shift --corner slow \
	  --port '$(SHIFT_DAMAGE_OUTPUT)' --amount 0.05 --out $(MODEL_DAMAGED)/shift_views
	! $(call MODEL_COMPARE,$(MODEL_DAMAGED)/shift_views,slow,$(MODEL_DAMAGED)/shift_work,$(MODEL_DAMAGED)/shift_report.txt,shift) \
	  > $(MODEL_DAMAGED)/shift_compare.log 2>&1
	grep -E '^FAIL shift slow (drawn|filled) \w+ inputs setup: .*\($(subst [,\[,$(subst ],\],$(SHIFT_DAMAGE_INPUT)))\)' \
	  $(MODEL_DAMAGED)/shift_report.txt
	grep -E '^FAIL shift slow (drawn|filled) \w+ outputs setup: .*\($(subst [,\[,$(subst ],\],$(SHIFT_DAMAGE_OUTPUT)))\)' \
	  $(MODEL_DAMAGED)/shift_report.txt
	! grep -E '^FAIL shift slow .* hold' $(MODEL_DAMAGED)/shift_report.txt
	@echo "ok   model comparison fails on slow shift views 50 ps optimistic at $(SHIFT_DAMAGE_INPUT) setup and $(SHIFT_DAMAGE_OUTPUT) delay"

# Grid, IR and read-back tables of the integration notes, from the hand-off folder of a run
# that the run table names
integration-tables: $(HANDOFF)/$(TOP)_grid.json $(HANDOFF)/virus_windows.csv $(HANDOFF)/readback.txt
	@test -n "$(RUN)" || { echo "Name the run that made the hand-off folder: make integration-tables RUN=..."; exit 1; }
	$(FLOW_PYTHON) flow/grid_description.py --tables --grid $(HANDOFF)/$(TOP)_grid.json \
	  --ir-windows $(HANDOFF)/virus_windows.csv --readback $(HANDOFF)/readback.txt --run "$(RUN)" --doc doc/integration.rst

# Placed checks, the placed DEF and the slow corner's timing, then the floorplan targets
flow-ci: place
	rm -f $(PLACED_DEF)
	mkdir -p $(dir $(PLACED_DEF))
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/placed_checks.tcl) RUN_LOG_NAME_STEM=placed_checks \
	  PLACED_DEF=$(PLACED_DEF) TIMING_REPORT=$(FLOW_BUILD)/placed/timing_slow_func.rpt
	$(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(PLACED_DEF)
	$(MAKE) --no-print-directory flow-selftest

# Both checks must fail on damaged copies of the placed design
DAMAGED_WORK := $(FLOW_BUILD)/damaged
DAMAGED_RESULTS := $(DAMAGED_WORK)/orfs/results/ihp-sg13g2/savory_edc/base
flow-selftest:
	test -f $(PLACED_DEF)
	$(FLOW_PYTHON) flow/test_check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(PLACED_DEF)
	rm -rf $(DAMAGED_WORK)
	mkdir -p $(dir $(DAMAGED_RESULTS))
	cp -r $(FLOW_RESULTS) $(DAMAGED_RESULTS)
	cp $(FLOW_SDC) $(DAMAGED_WORK)/damaged.sdc
	echo 'set_false_path -to [get_pins no_such_cell/D]' >> $(DAMAGED_WORK)/damaged.sdc
	RESULTS_DIR=$(DAMAGED_RESULTS) $(OPENROAD_EXE) -exit -no_init flow/test_placed_checks.tcl \
	  > $(DAMAGED_WORK)/damage.log 2>&1
	! $(ORFS_MAKE) WORK_HOME=$(DAMAGED_WORK)/orfs FLOW_SDC=$(DAMAGED_WORK)/damaged.sdc \
	  run RUN_SCRIPT=$(abspath flow/placed_checks.tcl) RUN_LOG_NAME_STEM=placed_checks \
	  PLACED_DEF=$(DAMAGED_WORK)/damaged.def TIMING_REPORT=$(DAMAGED_WORK)/timing.rpt \
	  > $(DAMAGED_WORK)/checks.log 2>&1
	@for miss in constraint timing placement macro grid; do \
	  grep -q "^FAIL $$miss:" $(DAMAGED_WORK)/checks.log \
	    && echo "ok   placed checks: damaged design fails on $$miss" \
	    || { echo "MISS placed checks: no $$miss failure on the damaged design"; exit 1; }; \
	done

# Pictures drawn by the open tool from a DEF: the placed design, and the routed one
# for the documents with the supply nets hidden and the macros named
PICTURE = QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(1) LAYOUT_PICTURE=$(2) \
  PICTURE_LABELS="$(3)" PICTURE_ECO_PREFIX=$(4) timeout 600 openroad -gui -no_init -no_splash flow/picture.tcl

layout-picture: $(PLACED_DEF)
	$(call PICTURE,$(PLACED_DEF),$(LAYOUT_PICTURE),)

# The picture of the hand-off source's layout: make doc/layout.png HANDOFF_SOURCE=eco1. The
# filled layout's is drawn from its GDS (flow/filled.mk).
ifeq ($(filter $(HANDOFF_SOURCE),filled eco2 eco3),)
doc/layout.png: $(HANDOFF_DEF) $(FLOW_MIRROR)/picture.tcl $(FLOW_MIRROR)/png_note.py
	mkdir -p $(HANDOFF_WORK)
	$(call PICTURE,$(HANDOFF_DEF),$(HANDOFF_WORK)/layout.png,macros,$(if $(HANDOFF_SOURCE),$(HANDOFF_SOURCE)_))
	$(FLOW_PYTHON) flow/png_note.py $(HANDOFF_WORK)/layout.png $@ \
	  "Generated by make doc/layout.png from the routed DEF, drawn by flow/picture.tcl"
endif

# Run records in build/flow/records stay
clean-flow:
	rm -rf $(FLOW_WORK) $(FLOW_MIRROR) $(FLOW_PLAN_DIR) $(FLOW_FINAL) $(dir $(PLACED_DEF)) \
	  $(DAMAGED_WORK) $(SKEW_DAMAGED) $(HANDOFF) $(HANDOFF_DAMAGED) $(MODEL_DAMAGED)
-include flow/ir.mk
include flow/physical.mk
include flow/lvs.mk
-include flow/em.mk
include flow/fill.mk

# The kit's full deck (its extra rules) on the final GDS, in 4 x 2 tiles with a 20 um border
# run side by side, since the deck runs flat on one core. The sign-off command's own run of
# these rules (signoff/savory_edc_extra_rules.toml) takes hours on this die.
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_TILES := $(FLOW_BUILD)/drc_tiles

.PHONY: drc-extra drc-extra-selftest
drc-extra: $(FINAL_GDS)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(DRC_TILES)
	$(KLAYOUT_PYTHON) flow/drc_tiles.py --gds $(FINAL_GDS) --top $(TOP) --deck $(DRC_DECK) \
	  --columns 4 --rows 2 --border 20 --jobs $(FLOW_THREADS) --out $(DRC_TILES) --log $(DRC_TILES).log

drc-extra-selftest:
	rm -rf $(DRC_TILES)_selftest
	$(KLAYOUT_PYTHON) flow/test_drc_tiles.py $(DRC_TILES)_selftest $(DRC_DECK)
	! $(KLAYOUT_PYTHON) flow/drc_tiles.py --gds $(DRC_TILES)_selftest/damaged.gds --top damaged --deck $(DRC_DECK) \
	  --columns 2 --rows 1 --border 5 --jobs 2 --out $(abspath $(DRC_TILES))_selftest/logged \
	  --log $(DRC_TILES)_selftest/logged.log > /dev/null
	grep -q 'DRC TILES FAIL' $(DRC_TILES)_selftest/logged.log
	@echo "ok   tiled DRC with its own log exits non-zero on the same square, so make stops"
