# Slack at every port of the block at one corner: the netlist with its SPEF, or the Liberty views in a wrapper

proc port_slacks { ports { tag port } } {
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend slacks $side [expr { [string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none" }]
    }
    puts "$tag [get_full_name $port] [get_property $port direction] [join $slacks]"
  }
}

if { [catch {
  switch $::env(COMPARE_VIEW) {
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

      # Another output load needs the SPEF read again. The timer reduces each SPEF net once, with
      # the port load of that moment, and the constraints have already timed the design at theirs.
      if { [info exists ::env(COMPARE_LOAD)] } {
        set_load $::env(COMPARE_LOAD) [all_outputs]
        read_spef $::env(COMPARE_SPEF)
      }

      # Reference register of each clock, whose early and late arrival the budgets count from
      foreach { clock setup } [list clk $core_setup_uncertainty reg_clk $register_setup_uncertainty] {
        set reference [lindex [at_mean_arrival $clock] 3]
        puts "clock $clock period [get_property [get_clocks $clock] period]\
          early [get_property $reference arrival_min_rise] late [get_property $reference arrival_max_rise]\
          setup $setup hold $hold_uncertainty"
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
      port_slacks [concat [all_inputs] [all_outputs]]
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
      port_slacks [concat [all_inputs] [all_outputs]]

      # Further loads on the outputs
      foreach load $::env(COMPARE_LOADS) {
        set_load $load [all_outputs]
        port_slacks [all_outputs] "loaded $load"
      }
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
