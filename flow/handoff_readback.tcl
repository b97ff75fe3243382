# Read-back of the hand-off views at one corner: the netlist with its SPEF, or the Liberty model

# Worst setup and hold slack through each port, "none" where no path is constrained
proc port_slack { port delay } {
  if { [get_property $port direction] == "input" } {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set worst none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst == "none" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc report_ports { ports } {
  foreach port $ports {
    puts "port [get_full_name $port] [get_property $port direction] max [port_slack $port max] min [port_slack $port min]"
  }
}

# The register pin whose clock arrival a clock's budgets count from
proc reference_pin { clock } {
  set labels {}
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    lappend labels [string range $key [string length "$clock,"] end]
  }
  set labels [lsort -unique $labels]
  if { [llength $labels] != 1 } {
    error "the helper chose [llength $labels] reference pins for $clock"
  }
  return [get_pins [lindex $labels 0]]
}

if { [catch {
  switch $::env(READBACK_VIEW) {
    project -
    handoff {
      foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
      }
      read_verilog $::env(READBACK_NETLIST)
      link_design $::env(READBACK_TOP)
      read_spef $::env(READBACK_SPEF)
      puts "spef read"

      # Drivers without parasitics, with the loads of their nets
      sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
      foreach line [split $annotation "\n"] {
        if { [regexp {^Found (\d+) (partially unannotated|unannotated) drivers} $line -> count kind] } {
          puts "annotation $kind $count"
        } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
          set pin [get_pins $name]
          set net [get_nets -quiet -of_objects $pin]
          # A spare cell's output drives no net at all
          if { [llength $net] == 0 || $net == "NULL" } {
            puts "unannotated $name net none loads 0"
            continue
          }
          set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
          puts "unannotated $name net [get_full_name $net] loads $loads"
        }
      }

      if { $::env(READBACK_VIEW) == "project" } {
        # The project's constraints, with port budgets from the mean register clock arrival
        set ::clock_tree_built 1
        read_sdc $::env(READBACK_SDC)
        set_propagated_clock [all_clocks]
      } else {
        # The hand-off constraints alone: every file that they source is named
        rename ::source ::readback_source
        proc ::source { args } {
          puts "sourced [lindex $args end]"
          uplevel 1 [list ::readback_source {*}$args]
        }
        read_sdc $::env(READBACK_SDC)
        puts "helper [expr { [namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]] \
          || [info exists ::clock_tree_built] ? "loaded" : "none" }]"
      }
      write_sdc -no_timestamp -digits 6 $::env(READBACK_WRITE_SDC)

      if { $::env(READBACK_VIEW) == "project" } {
        # Each clock's reference register, with its early and late arrival, as the budgets use them
        foreach { clock setup } [list clk $core_setup_uncertainty reg_clk $register_setup_uncertainty] {
          set reference [reference_pin $clock]
          set early [get_property $reference arrival_min_rise]
          set late [get_property $reference arrival_max_rise]
          set mean [expr { $::env(READBACK_MEAN) ? [mean_clock_arrival $clock] : "none" }]
          puts "clock $clock period [get_property [get_clocks $clock] period] mean $mean\
            early $early late $late setup $setup hold $hold_uncertainty reference [get_full_name $reference]"
        }
        puts "case test_mode $test_mode_value scan_en $scan_en_value"

        # Interfaces of the mode, with their budgets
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
      }
      report_ports [concat [all_inputs -no_clocks] [all_outputs]]
    }
    liberty {
      # One model, or a pair with the late arcs for setup and the early arcs for hold
      if { [info exists ::env(READBACK_LIBERTY_MAX)] } {
        read_liberty -max $::env(READBACK_LIBERTY_MAX)
        read_liberty -min $::env(READBACK_LIBERTY_MIN)
      } else {
        read_liberty $::env(READBACK_LIBERTY)
      }
      foreach library [get_libs *] {
        puts "library [get_name $library]"
      }
      foreach cell [get_lib_cells */*] {
        puts "cell [get_name $cell]"
      }
      set cell [lindex [get_lib_cells */$::env(READBACK_TOP)] 0]

      # The kit's cells, for the drivers of the inputs
      foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
      }
      set bits {}
      foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if { [$pin is_bus] } {
          continue
        }
        puts "pin $name [get_property $pin direction]"
        if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
          dict lappend bits $bus $bit
          dict set directions $bus [get_property $pin direction]
        } else {
          dict set bits $name {}
          dict set directions $name [get_property $pin direction]
        }
      }

      # The model alone in a top of its own, with every pin on a port of the same name
      set wrapper $::env(READBACK_WORK)/model_top.v
      set stream [open $wrapper w]
      puts $stream "module model_top ([join [dict keys $bits] {, }]);"
      dict for {name indices} $bits {
        set range [expr { [llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : "" }]
        set direction [dict get $directions $name]
        puts $stream "  [expr { $direction in {input output} ? $direction : "inout" }] $range$name;"
      }
      puts $stream "  $::env(READBACK_TOP) model ([join [lmap name [dict keys $bits] { string cat ".$name\($name\)" }] {, }]);"
      puts $stream "endmodule"
      close $stream
      read_verilog $wrapper
      link_design model_top

      # Budgets at the model's pins, written from the netlist session of the same corner
      source $::env(READBACK_MODEL_SDC)
      report_ports [get_ports $::model_ports]
    }
    default {
      error "READBACK_VIEW must be project, handoff or liberty"
    }
  }
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
