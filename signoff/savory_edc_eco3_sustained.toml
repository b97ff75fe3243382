# Savory-EDC ECO 3: sustained-workload drop on the layout of ECO 3
include = "signoff/savory_edc_eco3_sustained.limits.toml"
design = "eco3/design.json"
patience = 3

[files]
synth = "build/eco3/synth/savory_edc.v"
def = "build/eco3/final/savory_edc.def"
gds = "build/eco3/final/savory_edc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The macros simulate as the kit's behavioural core inside the bench's own
# models, which can hold a stuck cell and check the datasheet's access rules.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[decks]
extra_rules = false

# Frozen layout: ECO 2's DEF. The ECO draws on Via1 to Metal4 only, and Metal1 stays off the list
# for the reason given in ECO 2's configuration; the GDS XOR holds that mask.
[frozen]
start = "build/eco2/final/savory_edc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Bounds from the ECO plan: no cell changes; 4 nets change (1 new, 2 taken off and routed again,
# 1 tapped) and the fill counts as one net, with 2 to spare
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7
