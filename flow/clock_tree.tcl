# After the clock tree: macro clock lead, port budgets on the built tree, then setup and hold repair

set block [ord::get_db_block]
set lead_high $::env(MACRO_CLOCK_LEAD_MAX)
set lead_limit $::env(MACRO_CLOCK_LEAD_LIMIT)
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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Macro clock pins, by macro
set macro_pins {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "Macro [$inst getName] has no connected clock pin $name."
    }
    lappend macro_pins [string map {\\ {}} "[$inst getName]/$name"]
    dict lappend macros [$inst getName] $iterm
  }
}

# A leaf buffer left without loads goes with its net
proc drop_if_unloaded { net } {
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy [[net_driver $net] getInst]
    odb::dbNet_destroy $net
  }
}

# The tree builder may put a macro's two clock pins on different leaves. They share
# the first pin's net from here on, so that the macro moves as one.
dict for {inst_name iterms} $macros {
  set net [[lindex $iterms 0] getNet]
  foreach iterm [lrange $iterms 1 end] {
    set other [$iterm getNet]
    if { $other != $net } {
      $iterm disconnect
      $iterm connect $net
      drop_if_unloaded $other
    }
  }
}
log_cmd estimate_parasitics -placement

# The tree builder clocks some macros early for their read paths and leaves others with
# the registers. A macro that leads by more than the band gets buffers ahead of its clock
# pins, one at a time. A macro left with the registers stays there, and hold repair pads
# its inputs: moving one up the tree gained lead on the estimates, but the extracted
# routes then put it past the limit.
set mean [register_mean $macro_pins]
set added 0
dict for {inst_name iterms} $macros {
  set sta_pins [get_pins [lmap iterm $iterms { string cat $inst_name / [[$iterm getMTerm] getName] }]]
  for { set step 0 } { $step < $::env(MACRO_CLOCK_MAX_STEPS) } { incr step } {
    if { $mean - [late_arrival [lindex $sta_pins 0]] <= $lead_high } {
      break
    }
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $sta_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_clock_buffer -net_name macro_clock_net]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
  }
}

set mean [register_mean $macro_pins]
dict for {inst_name iterms} $macros {
  foreach iterm $iterms {
    set pin [get_pins [string cat $inst_name / [[$iterm getMTerm] getName]]]
    set lead [expr { $mean - [late_arrival $pin] }]
    puts [format "Macro clock %s: lead %.3f ns" [get_full_name $pin] $lead]
    if { $lead > $lead_limit } {
      error [format "Macro clock pin %s leads the registers by %.3f ns, over %.3f." \
        [get_full_name $pin] $lead $lead_limit]
    }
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

# Clock buffers and gates keep two sites clear on each side. They switch every cycle and draw
# several times a register's current, so abutting ones would share a short stretch of rail.
set clock_drivers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver != "NULL" && [[[$driver getInst] getMaster] getType] == "CORE" } {
    lappend clock_drivers [[$driver getInst] getName]
  }
}
set clock_drivers [lsort -unique $clock_drivers]
puts "Clock buffer padding: [llength $clock_drivers] cells"
set_placement_padding -instances [get_cells $clock_drivers] -left 2 -right 2
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
