# Checks on the placed design, its DEF, and the slow corner's timing in func

# Only the slow views are read, so every report below is the slow corner's.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}
set block [ord::get_db_block]

# Constraints that match nothing in the placed netlist. Any warning while the SDC
# is read counts, since an object not found or an empty list is only a warning.
sta::redirect_string_begin
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  lappend failures "constraint: $message"
}
set sdc_log [sta::redirect_string_end]
puts $sdc_log
foreach line [split $sdc_log \n] {
  if { [regexp {WARNING|ERROR|Warning|Error} $line] } {
    lappend failures "constraint: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Endpoints without a timing check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
puts $setup_log
if { [regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_log -> count] && $count > 0 } {
  lappend failures "timing: $count unconstrained endpoints"
}

# Legal placement
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}

# Macros: R0 or MX, fixed, on the manufacturing grid, apart from each other
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if { [$inst getOrient] ni {R0 MX} } {
    lappend failures "macro: $name is [$inst getOrient]"
  }
  if { $x % $grid || $y % $grid } {
    lappend failures "macro: $name at ($x, $y) is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
      lappend failures "macro: $name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { $macros == {} } {
  lappend failures "macro: the netlist holds no macro"
}

# Supply nets in one piece, reaching their pins and every macro's supply pins. An
# unconnected instance or shape is only a warning of the check, so warnings count too.
foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set broken [catch { check_power_grid -net $net_name } message]
  set grid_log [sta::redirect_string_end]
  puts $grid_log
  if { $broken } {
    lappend failures "grid: $net_name: $message"
  }
  foreach line [split $grid_log \n] {
    if { [regexp {WARNING|ERROR} $line] } {
      lappend failures "grid: $net_name: $line"
    }
  }
}

# Placed DEF for sign-off and the early check
write_def $::env(PLACED_DEF)

# Slow corner in func
set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
sta::redirect_file_append_begin $report
puts "\nSlow corner, func"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end
report_tns -digits 3
report_wns -digits 3

if { $failures != {} } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] placed checks failed"
}
puts "Placed checks passed; DEF in $::env(PLACED_DEF)"
