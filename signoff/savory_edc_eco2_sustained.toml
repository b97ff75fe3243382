# Savory-EDC release 1.4: sustained-workload drop on the layout of ECO 2
include = "signoff/savory_edc_eco2_sustained.limits.toml"
design = "eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/savory_edc.v"
def = "build/eco2/final/savory_edc.def"
gds = "build/eco2/final/savory_edc.gds"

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

# Frozen layout: release 1.3's filled DEF. The list of layers names those that must not change
# (a change on a listed layer, fill included, fails; run K3 settled this on two damaged copies).
# The ECO draws on Via1 to Metal4 only. Metal1 is left out because the check counts each new
# Via1 as a Metal1 change; the GDS XOR shows the Metal1 mask unchanged.
[frozen]
start = "build/filled/final/savory_edc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the NOSEG flop, a spare scan flop of ECO 1, becomes a sink of clock leaf 54"
except = ["spare_6_sg13g2_sdfrbpq_1"]

# Bounds from the ECO plan of run K3: no cell changes; 24 nets change (8 new, 7 taken off and
# routed again, 9 tapped or trimmed) and the fill counts as one net, with 2 to spare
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
max = 27
