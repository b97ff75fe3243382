# Core clock skew over every sink of the routed layout and the macros' lead, one corner per session

# Any error ends the session with a failure, so a check that can't run never passes.
if { [catch {
  foreach lef $::env(SKEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(SKEW_DEF)
  read_sdc $::env(SKEW_SDC)
  set_propagated_clock [all_clocks]

  # Extracted wires, capacitance scaled to the corner's RC. The timer sees them only
  # once they come back through a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SKEW_RCX_RULES)
  adjust_rc -cc_factor $::env(SKEW_CAP_FACTOR) -gndc_factor $::env(SKEW_CAP_FACTOR)
  write_spef $::env(SKEW_SPEF)
  read_spef $::env(SKEW_SPEF)

  set corner $::env(SKEW_CORNER)
  set limit $::env(CLOCK_SKEW_LIMIT)
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(CORE_CLOCK)]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "no connected clock port $::env(CORE_CLOCK)"
  }

  # Walk the clock network from the port. Buffers, inverters and clock gates pass the
  # clock on, and register and macro clock pins are the sinks. A clock that reaches any
  # other pin stops the check, since its skew would mean nothing there.
  set sinks {}
  set nets [list [$port getNet]]
  set seen {}
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set outputs {}
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          lappend outputs $other
        }
      }
      set passes 0
      foreach output $outputs {
        set out_pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        if { [get_property $out_pin clocks] != {} } {
          set passes 1
        }
      }
      set is_macro [expr { [[$inst getMaster] getType] == "BLOCK" }]
      if { [get_property $pin is_register_clock] || $is_macro } {
        lappend sinks [list $pin $is_macro]
      } elseif { $passes } {
        foreach output $outputs {
          lappend nets [$output getNet]
        }
      } else {
        error "the clock reaches [get_full_name $pin], which is neither a sink nor a tree cell"
      }
    }
  }
  if { [llength $sinks] < 2 } {
    error "the clock reaches [llength $sinks] sinks"
  }

  # Late arrival of the rising edge at every sink
  set register_sum 0.0
  set register_count 0
  set arrivals {}
  foreach sink $sinks {
    lassign $sink pin is_macro
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || ![string is double $arrival] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin] $is_macro]
    if { !$is_macro } {
      set register_sum [expr { $register_sum + $arrival }]
      incr register_count
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr { $latest - $earliest }]
  set mean [expr { $register_sum / $register_count }]

  puts [format "Corner %s: %d sinks of %s, %d of them on registers" \
    $corner [llength $sinks] $::env(CORE_CLOCK) $register_count]
  puts [format "  register mean arrival %.3f ns" $mean]
  puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
  puts [format "  latest   %.3f ns at %s" $latest $latest_pin]

  # A macro may be clocked early, by no more than the lead limit
  set lead_limit $::env(MACRO_LEAD_LIMIT)
  set leads {}
  foreach entry $arrivals {
    lassign $entry arrival name is_macro
    if { $is_macro } {
      set lead [expr { $mean - $arrival }]
      puts [format "  macro %-40s %.3f ns, lead %.3f ns" $name $arrival $lead]
      if { $lead > $lead_limit } {
        lappend leads $name
      }
    }
  }
  set failed 0
  if { $skew > $limit } {
    puts [format "FAIL clock skew at %s: %.3f ns, over the limit of %.3f ns" $corner $skew $limit]
    set failed 1
  } else {
    puts [format "PASS clock skew at %s: %.3f ns, within %.3f ns" $corner $skew $limit]
  }
  if { $leads != {} } {
    puts [format "FAIL macro clock lead at %s: %d macro clock pins lead the registers by more than %.3f ns" \
      $corner [llength $leads] $lead_limit]
    set failed 1
  } else {
    puts [format "PASS macro clock lead at %s: every macro within %.3f ns" $corner $lead_limit]
  }
  if { $failed } {
    exit 1
  }
} message] } {
  puts "FAIL clock skew check could not run: $message"
  exit 1
}
exit 0
