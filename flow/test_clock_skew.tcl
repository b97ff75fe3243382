# Damage to a copy of the routed layout, for the clock skew check's own test

if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_def $::env(LAYOUT_DEF)

  # One register of the extractor gets its clock through six more buffers
  set block [ord::get_db_block]
  set names [lsort [lmap inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SCD] == "NULL" || ![string match u_extractor.* [$inst getName]] } {
      continue
    }
    $inst getName
  }]]
  set flop [$block findInst [lindex $names 0]]
  lassign [$flop getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set step 0 } { $step < 6 } { incr step } {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins "[$flop getName]/CLK"] \
      -location $location -buffer_name clock_detour -net_name clock_detour_net
  }
  puts "Clock of [$flop getName] detoured through six buffers."
  write_def $::env(DAMAGED_DEF)
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
