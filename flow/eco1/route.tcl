# ECO 1: detailed routing of the changed nets, antennas, fill and supply connections

set out_dir $::env(ECO_LAYOUT_DIR)
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $out_dir/5_grt.odb
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]

# The router goes on from the wires that the edit left
set start [clock seconds]
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "Detailed route: [expr { [clock seconds] - $start }] s."

# Antennas, repaired with diodes and routed again until none is left, at most three rounds
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $::env(ECO_REPORTS)/antennas_$round.rpt]
  puts "Antenna check, round $round: $violations nets."
  if { $violations == 0 } {
    break
  }
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
if { $violations > 0 } {
  error "$violations antenna violations left after three repairs."
}
write_db $out_dir/6_route.odb

# Fill the gaps left by the cells that the new ones displaced, then connect the supplies
filler_placement -prefix $::env(ECO_PREFIX)_FILLER_ $::env(FILL_CELLS)
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins left unconnected."
}
check_placement -verbose
write_db $out_dir/7_fill.odb
