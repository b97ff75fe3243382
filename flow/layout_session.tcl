# Timing session on a routed DEF and one of its SPEFs, set up as report_timing.tcl sets it up

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF_IN)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010
