# Cell and wire delays of the final netlist at one corner, from the sign-off extraction

foreach lib $::env(GLITCH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GLITCH_NETLIST)
link_design savory_edc
read_spef $::env(GLITCH_SPEF)

# The mode's clocks, drivers and loads. The derates of the constraints would
# split each delay into an early and a late figure, so they are set back to 1
# and the SDF carries the corner's nominal delays.
source $::env(GLITCH_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_sdf -divider . -digits 4 $::env(GLITCH_SDF)
