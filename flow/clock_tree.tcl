# After the clock tree: macro clock lead, port budgets on the built tree, then setup and hold repair

set block [ord::get_db_block]
set lead_limit $::env(MACRO_CLOCK_LEAD)
set lead_aim [expr { $lead_limit - $::env(MACRO_CLOCK_LEAD_MARGIN) }]
log_cmd estimate_parasitics -placement

# Late rising arrival at the slow corner, the one that sets the lead
proc late_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival over the core clock's register clock pins, macros left out
proc register_mean { macro_pins } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $::env(CORE_CLOCK)] {
    if { [get_full_name $pin] ni $macro_pins } {
      set sum [expr { $sum + [late_arrival $pin] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "The core clock reaches no register."
  }
  return [expr { $sum / $count }]
}

# Macro clock pins, grouped by the tree net that feeds them
set macro_pins {}
set escaped_pins {}
set groups {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "Macro [$inst getName] has no connected clock pin $name."
    }
    set pin_name "[$inst getName]/$name"
    lappend macro_pins [string map {\\ {}} $pin_name]
    lappend escaped_pins $pin_name
    dict lappend groups [list [$inst getName] [[$iterm getNet] getName]] $pin_name
  }
}

# The tree builder clocks some macros early for their read paths. Where it goes past
# the lead limit, buffers go in ahead of the macro's clock pins, one at a time, until
# the macro is back inside the aim; the last buffer may overshoot by one stage.
set mean [register_mean $macro_pins]
set added 0
dict for {key pins} $groups {
  lassign $key inst_name net_name
  set sta_pins [get_pins $pins]
  for { set step 0 } { $step < $::env(MACRO_CLOCK_MAX_BUFFERS) } { incr step } {
    set lead [expr { $mean - [late_arrival [lindex $sta_pins 0]] }]
    if { $lead <= $lead_aim } {
      break
    }
    set iterm [[$block findInst $inst_name] findITerm [lindex [split [lindex $pins 0] /] end]]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $sta_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
  }
}

set mean [register_mean $macro_pins]
foreach pin $escaped_pins {
  set lead [expr { $mean - [late_arrival [get_pins $pin]] }]
  puts [format "Macro clock %s: lead %.3f ns" $pin $lead]
  if { $lead > $lead_limit } {
    error [format "Macro clock pin %s leads the registers by %.3f ns, over %.3f." $pin $lead $lead_limit]
  }
}
puts [format "Macro clock lead: %d buffers added, register mean %.3f ns at the slow corner." \
  $added $mean]

# The port budgets count from the mean register arrival once the tree stands. The
# flow's own SDC is gone by now, so the constraints come in under their own name.
set ::clock_tree_built 1
log_cmd read_sdc $::env(LAYOUT_SDC)
log_cmd estimate_parasitics -placement

repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
