# Layout through global placement on the ORFS make flow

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
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
FLOW_HOOKS := $(addprefix flow/,make_tracks.tcl fastroute.tcl footprint.tcl scan_swap.tcl macros.tcl \
  rows.tcl pdn.tcl supply_taps.tcl scan_stitch.tcl)

CELL_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_FLOORPLAN_ARGS = --config flow/config.mk --lef-dir $(SRAM_LEF_DIR) \
  --tech-lef $(CELL_LEF_DIR)/sg13g2_tech.lef --cell-lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef

# The netlist and SDC come from synthesis, so the flow's own synthesis targets are held old.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  FLOW_PLAN_DIR=$(FLOW_PLAN_DIR) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt flow-ci flow-selftest layout-picture clean-flow

$(FLOW_PLAN_DIR)/plan.tcl: flow/floorplan.py flow/config.mk
	$(FLOW_PYTHON) flow/floorplan.py --config flow/config.mk --lef-dir $(SRAM_LEF_DIR) --out $(FLOW_PLAN_DIR)

# A new netlist, plan or flow script starts the layout afresh.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_PLAN_DIR)/plan.tcl $(FLOW_HOOKS)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) place

cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) cts

grt: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) grt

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

# Picture of the placed design, drawn by the open tool from the DEF
layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) LAYOUT_PICTURE=$(LAYOUT_PICTURE) \
	  FLOW_LEFS="$(CELL_LEF_DIR)/sg13g2_tech.lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(macro).lef)" \
	  timeout 600 openroad -gui -no_init -no_splash flow/picture.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)
