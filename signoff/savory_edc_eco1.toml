# Savory-EDC revision 0x02: ECO 1 on the released routed layout
include = "signoff/savory_edc_eco1.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/savory_edc.v"
def = "build/eco1/final/savory_edc.def"
gds = "build/eco1/final/savory_edc.gds"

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

# Register port: four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.done_core", "u_bridge.request"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_we"]
reason = "held address and write data, used by the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
to = ["u_bridge.reg_rdata"]
reason = "held read data, taken by the host side only once the synchronized acknowledge is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
reason = "core reset port, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stages"]
reason = "register-side reset port, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]", "u_reg_reset.stages[1]"]
reason = "each domain's reset reaches the other domain only through a two-flop synchronizer, as a synchronous clear"

# Frozen layout: the released routed DEF, and what ECO 1 may change in it
[frozen]
start = "build/flow/final/savory_edc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the tie cells without load and the logic left without load by the rebuilt register inputs, and adds 33 registers and 47 spare flops as clock sinks"
except = [
  # Tie cells that drove nothing since the scan stitch (run V1)
  "_59404__8", "_59403__7", "_59402__6", "_59401__5",
  "_59400__4", "_59399__3", "_59398__2", "_59397__1",
  # Gates and repair buffers that fed only the old data inputs of u_regs.event_seen[2] and
  # u_bridge.read_data, removed by the sweep (build/eco1/layout/removed.txt)
  "_58159_", "_30846_", "_30844_", "_30845_", "_30843_",
  "_30842_", "_30839_", "_30841_", "_30840_", "_30837_",
  "_30836_", "_30810_", "_30809_", "_30808_", "_30805_",
  "_30807_", "_30806_", "_30835_", "_30825_", "_30834_",
  "_30830_", "_30829_", "_30826_", "_30828_", "_30827_",
  "_30824_", "_30823_", "_30822_", "_30821_", "_30820_",
  "_30815_", "_30818_", "_30817_", "_30758_", "_30757_",
  "_30753_", "_30752_", "_30749_", "_30748_", "_30751_",
  "_30750_", "_30756_", "_30744_", "_30742_", "_30743_",
  "_30741_", "_30740_", "_30737_", "_30736_", "_30739_",
  "_30738_", "_30733_", "_30732_", "_30730_", "_30729_",
  "_30725_", "_30724_", "_30723_", "_30728_", "_30726_",
  "rebuffer9800", "_30731_", "_30997_", "_30996_", "_30995_",
  "_30993_", "_30994_", "_30992_", "_30991_", "_30990_",
  "_30989_", "_30775_", "_30988_", "_30987_", "_30720_",
  "_30702_", "_30719_", "_30718_", "_30717_", "_30711_",
  "_30709_", "_30716_", "_30714_", "_30713_", "_30712_",
  "_30986_", "_30985_", "_30984_", "_30982_", "_30983_",
  "_30981_", "_30980_", "_30979_", "_30978_", "_30975_",
  "_30977_", "_30976_", "_30974_", "_30973_", "_30972_",
  "_30969_", "_30971_", "_30970_", "_30968_", "_30967_",
  "_30966_", "_30963_", "_30965_", "_30964_", "_30962_",
  "_30961_", "_30960_", "_30957_", "_30959_", "_30958_",
  "_30956_", "_30955_", "_30954_", "_30952_", "_30953_",
  "_30950_", "_30949_", "_30948_", "_30947_", "_30942_",
  "_30945_", "_30944_", "_30940_", "_30939_", "_30938_",
  "_30935_", "_30937_", "_30936_", "_30934_", "_30933_",
  "rebuffer6056", "_30932_", "_30930_", "_30931_", "_30929_",
  "_30928_", "_30927_", "_30926_", "_30923_", "rebuffer9861",
  "_30925_", "rebuffer9858", "_30924_", "_30701_", "_30699_",
  "_30694_", "_30693_", "fanout11444", "_30675_", "rebuffer10502",
  "_30647_", "_30692_", "_30691_", "_30673_", "_30672_",
  "_30671_", "rebuffer10505", "rebuffer10504", "_30700_", "rebuffer6053",
  "_30922_", "_30921_", "_30920_", "_30917_", "_30919_",
  "_30918_", "_30869_", "_30916_", "_30915_", "_30914_",
  "_30774_", "rebuffer9245", "_30773_", "_30906_", "_30913_",
  "_30911_", "rebuffer4942", "_30904_", "_30903_", "_30902_",
  "_30901_", "rebuffer9859", "_30833_", "rebuffer10581", "_30900_",
  "rebuffer4943", "rebuffer10520", "_30898_", "_30897_", "_30896_",
  "_30893_", "_30895_", "_30894_", "_30892_", "_30891_",
  "_30890_", "_30887_", "_30889_", "_30888_", "_30886_",
  "_30885_", "_30884_", "_30881_", "_30883_", "_30882_",
  "_30880_", "_30879_", "_30878_", "_30877_", "rebuffer10580",
  "_30875_", "_30863_", "_30876_", "rebuffer4946", "_30874_",
  "_30873_", "_30872_", "_30865_", "rebuffer4941", "_30861_",
  "rebuffer9860", "_30862_", "rebuffer9799", "_30871_", "_30831_",
  "_30870_", "_30772_", "_30771_", "rebuffer9798", "_30674_",
  "rebuffer4945", "_30866_", "_30860_", "_30859_", "_30858_",
  "_30857_", "_30856_", "_30855_", "_30854_", "_30852_",
  "_30853_", "_30851_", "_30850_", "_30689_", "_30847_",
  "_30849_", "_30644_", "_30848_", "rebuffer10503", "rebuffer6052",
  "_30667_", "_30666_", "_30665_", "_30655_", "_30654_",
  "_30651_", "_30650_", "_30653_", "_30652_", "_30649_",
  "_30646_", "_30648_", "_30645_", "_30690_", "_30636_",
  "fanout11445", "rebuffer9839", "_30632_", "_30631_", "_30727_",
  "_30634_", "_30662_", "rebuffer9740", "rebuffer9842", "_30656_",
  "rebuffer9237", "_30661_", "rebuffer7708", "rebuffer7707", "_30660_",
  "rebuffer10519",
  # New clock sinks: NOSEG_COUNT and event bit 4 of revision 0x02, and the spare flops
  "u_regs.noseg_count*", "u_regs.event_seen\\[4\\]$_DFF_PP0_", "spare_*_sg13g2_sdfrbpq_1",
]

# Bounds from the prediction of run K1
[[goal]]
figure = "cells_added"
max = 1150

[[goal]]
figure = "cells_removed"
max = 320

[[goal]]
figure = "nets_rerouted"
max = 2000
