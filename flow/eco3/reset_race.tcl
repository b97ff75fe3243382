# Reset race at ECO 3's and2, and the slack through it, at one corner with one set of parasitics

set corner $::env(CORNER)
set parasitics $::env(RACE_PARASITICS)
set bar $::env(RACE_BAR)
set label "$corner $parasitics"

set gate spare_5_sg13g2_and2_1
set reset_source _30561_/X
set reset_flops {request u_bridge.request$_DFFE_PP0P_ done u_bridge.done$_DFFE_PP0P_}
set reset_sync {u_reg_reset.stages[1]$_DFF_PN0_}
set held_access {u_bridge.hold_we* u_bridge.hold_addr[*]* u_bridge.hold_wdata[*]*}

# Pins and arrivals of a path up to the pin named last
proc path_points { path_end last } {
  set points {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    lappend points $name [get_property $point arrival]
    if { $name eq $last } {
      return $points
    }
  }
  error "path from [get_full_name [get_property $path_end startpoint]] does not pass $last"
}

# Path ends live only until the next search, so their figures are taken at once.
proc worst_slack { args } {
  set path_ends [find_timing_paths {*}$args]
  if { $path_ends eq "" } {
    return none
  }
  return [format %.3f [get_property [lindex $path_ends 0] slack]]
}

proc paths_points { last args } {
  return [lmap path_end [find_timing_paths {*}$args -group_path_count 10] { path_points $path_end $last }]
}

if { [catch {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(RACE_NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(RACE_SPEF)

  # Port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $::env(RACE_SDC)
  set_propagated_clock [all_clocks]
  suppress_msg 1010

  puts "Corner $corner, $parasitics parasitics, netlist $::env(RACE_NETLIST)"
  foreach pin [list $gate/A $gate/B $reset_source] {
    if { [get_pins -quiet $pin] eq "" } {
      error "no pin $pin"
    }
  }

  # Slack through the and2 with sign-off's settings
  set into_held [worst_slack -path_delay max -from [get_cells $reset_sync] -through [get_pins $gate/X] \
    -to [get_cells $held_access]]
  set through_max [worst_slack -path_delay max -through [get_pins $gate/X]]
  set through_min [worst_slack -path_delay min -through [get_pins $gate/X]]
  report_checks -path_delay max -from [get_cells $reset_sync] -through [get_pins $gate/X] \
    -to [get_cells $held_access] -format full_clock_expanded -fields {slew capacitance} -digits 3
  report_checks -path_delay max -through [get_pins $gate/X] -digits 3
  report_checks -path_delay min -through [get_pins $gate/X] -digits 3
  puts "AND2 SLACK $label: setup from $reset_sync into the held access $into_held,\
worst setup through $gate $through_max, worst hold $through_min"

  # The flops' clear arcs carry the reset as data from here on.
  set sta_preset_clear_arcs_enabled 1

  set late_paths [paths_points $gate/B -path_delay max -fall_through [get_pins $reset_source] \
    -fall_through [get_pins $gate/B]]
  if { $late_paths eq "" } {
    error "no path from the reset source $reset_source to $gate/B"
  }
  report_checks -path_delay max -fall_through [get_pins $reset_source] -fall_through [get_pins $gate/B] \
    -format full_clock_expanded -fields {slew capacitance input_pins} -digits 3

  set results {}
  foreach {flop_name flop} $reset_flops {
    set early_paths [paths_points $gate/A -path_delay min -fall_through [get_pins $reset_source] \
      -fall_through [get_pins $flop/RESET_B] -rise_through [get_pins $gate/A]]
    if { $early_paths eq "" } {
      error "no path from the reset source $reset_source through $flop/RESET_B to $gate/A"
    }
    report_checks -path_delay min -fall_through [get_pins $reset_source] -fall_through [get_pins $flop/RESET_B] \
      -rise_through [get_pins $gate/A] -format full_clock_expanded -fields {slew capacitance input_pins} -digits 3

    # Each pair is measured from the last pin that the two paths share, where one edge
    # splits, so the shared part counts once, as in clock reconvergence.
    set worst ""
    foreach late_points $late_paths {
      foreach early_points $early_paths {
        set split ""
        foreach {pin arrival} $early_points {
          if { [dict exists $late_points $pin] } {
            set split $pin
          }
        }
        if { $split eq "" } {
          error "the paths to $gate/B and through $flop/RESET_B share no pin"
        }
        set late_delay [expr { [dict get $late_points $gate/B] - [dict get $late_points $split] }]
        set early_delay [expr { [dict get $early_points $gate/A] - [dict get $early_points $split] }]
        set margin [expr { $early_delay - $late_delay }]
        set source_margin [expr { [dict get $early_points $gate/A] - [dict get $early_points $reset_source] \
          - [dict get $late_points $gate/B] + [dict get $late_points $reset_source] }]
        if { $worst eq "" || $margin < [lindex $worst 0] } {
          set worst [list $margin $split $late_delay $early_delay $source_margin]
        }
      }
    }
    lassign $worst margin split late_delay early_delay source_margin
    puts [format "race via %-7s from %s: B fall latest %.3f ns, A rise earliest %.3f ns, margin %.3f ns\
(%.3f ns from %s)" $flop_name $split $late_delay $early_delay $margin $source_margin $reset_source]
    lappend results $flop_name $margin
  }

  set b_slew [get_property [get_pins $gate/B] slew_max_fall]
  set a_slew [get_property [get_pins $gate/A] slew_min_rise]
  puts [format "slews at %s: B fall %.3f ns (max), A rise %.3f ns (min)" $gate $b_slew $a_slew]
} message] } {
  puts "Error: $message"
  puts "RESET RACE FAIL $label: the check did not run"
  exit 1
}

set worst_name ""
foreach {flop_name margin} $results {
  if { $worst_name eq "" || $margin < $worst_margin } {
    set worst_name $flop_name
    set worst_margin $margin
  }
}
set figures [join [lmap {flop_name margin} $results { format "%s %.3f" $flop_name $margin }] ", "]
if { $worst_margin >= $bar } {
  puts [format "RESET RACE PASS %s: margin %.3f ns (%s) at least the bar of %.3f ns" $label $worst_margin $figures $bar]
  exit 0
}
puts [format "RESET RACE FAIL %s: margin %.3f ns (%s) below the bar of %.3f ns" $label $worst_margin $figures $bar]
exit 1
