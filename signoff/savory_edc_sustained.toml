# Sustained-workload drop on the same layout
include = "signoff/savory_edc_sustained.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/savory_edc.v"
def = "build/flow/final/savory_edc.def"
gds = "build/flow/final/savory_edc.gds"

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
