# Clock arrival and net load at one corner, for the ECO plan

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ARRIVAL_TABLE) w]
puts $out "# corner $::env(CORNER): pin, rise arrival (ns)"
foreach name $::env(ARRIVAL_INSTANCES) {
  set pin [get_pins -quiet "$name/CLK"]
  if { $pin eq "" } {
    puts $out "$name missing"
    continue
  }
  sta::redirect_string_begin
  report_checks -from $pin -path_delay min -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  set late none
  foreach line [split $text "\n"] {
    if { [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S+\s+(\S+)/CLK \(} $line -> delay time instance] } {
      set late $time
      break
    }
  }
  puts $out "$name $late"
}
close $out
