# Slack at every port of the block at one corner: the netlist with its SPEF, or the Liberty views in a wrapper

proc port_slacks { ports tag } {
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend slacks $side [expr { [string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none" }]
    }
    puts "port $tag [get_full_name $port] [get_property $port direction] [join $slacks]"
  }
}

proc clock_ports {} {
  return [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
}

# The constraints' driving cells on the clock ports or on the other inputs alone
proc sdc_drivers { kind } {
  set targets [lmap port [expr { $kind eq "clock" ? [clock_ports] : [all_inputs -no_clocks] }] { get_full_name $port }]
  foreach line [split $::env(COMPARE_DRIVERS) "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^set_driving_cell (.*) (\[.*\])$} $line -> options objects] } {
      error "unparsed driver line: $line"
    }
    set ports {}
    foreach port [uplevel #0 [list subst $objects]] {
      if { [get_full_name $port] in $targets } {
        lappend ports $port
      }
    }
    if { [llength $ports] } {
      set_driving_cell {*}$options $ports
    }
  }
}

# One point of the sweep. A driving cell can't be taken off a port again, so every session lists
# its ramps first. The netlist side reads its SPEF again whenever the output load changes,
# because the timer reduces each net once with the port load of that moment.
proc point { name load commands } {
  uplevel #0 $commands
  if { $::compare_view eq "netlist" && $load ne $::reduced_load } {
    read_spef $::env(COMPARE_SPEF)
    set ::reduced_load $load
  }
  if { $::compare_view eq "netlist" } {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set reference [lindex [dict get $::reference_pins $clock_name] 3]
      puts "clock $name $clock_name period [get_property $clock period]\
        early [get_property $reference arrival_min_rise] late [get_property $reference arrival_max_rise]"
    }
  }
  port_slacks [concat [all_inputs] [all_outputs]] $name
}

if { [catch {
  set compare_view $::env(COMPARE_VIEW)
  switch $compare_view {
    netlist {
      foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
      }
      read_verilog $::env(COMPARE_NETLIST)
      link_design $::env(COMPARE_TOP)
      read_spef $::env(COMPARE_SPEF)
      set ::clock_tree_built 1
      read_sdc $::env(COMPARE_SDC)
      set_propagated_clock [all_clocks]
      set reduced_load sdc

      # Reference register of each clock, as the constraints picked it, whose early and late
      # arrival the budgets count from
      set reference_pins [dict create clk $core_clock reg_clk $register_clock]
      foreach { clock setup } [list clk $core_setup_uncertainty reg_clk $register_setup_uncertainty] {
        puts "uncertainty $clock setup $setup hold $hold_uncertainty"
      }
      puts "case test_mode $test_mode_value scan_en $scan_en_value"

      set groups [list \
        pixel input clk $pixel_budget $pixel_inputs \
        pixel output clk $pixel_budget [get_ports pix_ready] \
        cad input clk $cad_budget $cad_inputs \
        cad output clk $cad_budget [get_ports cad_ready] \
        result input clk $result_budget [get_ports res_ready] \
        result output clk $result_budget $result_outputs \
        register input reg_clk $register_budget $register_inputs \
        register output reg_clk $register_budget $register_outputs \
        scan input clk $core_test_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
        scan output clk $core_test_budget $core_scan_outputs \
        register_scan input reg_clk $register_test_budget [get_ports {scan_in[7]}] \
        register_scan output reg_clk $register_test_budget [get_ports {scan_out[7]}]]
      foreach { name direction clock budget ports } $groups {
        puts "group $name $direction $clock $budget [join [lmap port $ports { get_full_name $port }]]"
      }
      source $::env(COMPARE_POINTS)
    }
    model {
      read_liberty -max $::env(COMPARE_MAX)
      read_liberty -min $::env(COMPARE_MIN)
      foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
      }
      read_verilog $::env(COMPARE_WRAPPER)
      link_design model_top
      read_sdc $::env(COMPARE_MODEL_SDC)
      source $::env(COMPARE_POINTS)
    }
    default {
      error "COMPARE_VIEW must be netlist or model"
    }
  }
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
