# Savory-EDC layout settings for the ORFS make flow

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = savory_edc
export DESIGN_NICKNAME = savory_edc
export PLATFORM = ihp-sg13g2

# Netlist and constraints from synthesis, copied into the results folder by flow/flow.mk
export VERILOG_FILES =
export SDC_FILE = $(FLOW_SDC)

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Die and core. The generator reads the plain (unexported) settings below.
DIE_WIDTH = 3152
DIE_HEIGHT = 1576
CORE_SPACE = 10
LANE_STRIP = 280
RESULT_CHANNEL = 140
EDGE_QUEUE_GAP = 160
PIN_LAYERS = Metal2 Metal3
SUPPLY_TAP_WIDTH = 20
SUPPLY_TAP_GAP = 4
# TopMetal1 and TopMetal2 carry no signal, so the straps are as wide as a pair of taps
# allows with 6 um between VDD and VSS. At 10 um most of the drop lay in TopMetal2.
SUPPLY_STRAP_WIDTH = 18
SUPPLY_STRAP_PITCH = 75
UTILIZATION_TARGET = 52
UTILIZATION_MAX = 55
MACRO_REGISTER_REACH = 300

export FLOORPLAN_PLAN = $(FLOW_PLAN_DIR)/plan.tcl
-include $(FLOW_PLAN_DIR)/floorplan.mk

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_taps.tcl

# Placement. Registers behind a macro that global placement leaves beyond the reach
# are pulled back to 240 um from its pins.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/macro_registers.tcl
export MACRO_REGISTER_REACH
export MACRO_REGISTER_PULL = 240

# Scan: chains 0 to 6 on clk, chain 7 on reg_clk, synchronizers kept in stage order
export SCAN_CLOCKS = clk clk clk clk clk clk clk reg_clk
export SCAN_BALANCE_PCT = 5
export SCAN_SYNC_PATTERN = *.stages?*?*
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# Clock tree. IHP's fanout limit of 8 binds the leaves too. The tree builder finds its own
# buffer spacing: a CTS_BUF_DISTANCE of 150 um stretched the core tree to 37 levels.
export CTS_CLUSTER_SIZE = 8
export CORE_CLOCK = clk

# After the tree: macro clock lead, port budgets on the tree, then repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export LAYOUT_SDC = $(FLOW_SDC)
export MACRO_CLOCK_PINS = A_CLK A_BIST_CLK
export MACRO_CLOCK_LEAD_MAX = 0.35
export MACRO_CLOCK_LEAD_LIMIT = 0.4
export MACRO_CLOCK_BUFFER = sg13g2_buf_2
export MACRO_CLOCK_MAX_STEPS = 6

# Setup and hold are repaired at both corners. The hold margin covers the SRAM inputs,
# whose slack came out 0.1 ns lower once the routes were extracted.
export HOLD_SLACK_MARGIN = 0.15

# Global routing, with antennas repaired in the hook and a margin below the ratios
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export ANTENNA_RATIO_MARGIN = 30

# Fill cells only, since the decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final extraction with the kit's own rules, as sign-off extracts
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
