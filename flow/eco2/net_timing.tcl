# Load, slew and slack of the ECO 2 nets at one corner and mode

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# The planned session edits release 1.3 in the database before its parasitics are read. Its
# SPEF copy holds no section for a changed net, so those nets carry only the load set below.
if { [info exists ::env(ECO2_EDITS)] } {
  source $::env(ECO2_EDITS)
}
read_spef $::env(SPEF_IN)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

proc net_named { name } {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $net] != 1 || [get_full_name $net] ne $name } {
    error "net $name is not in the layout"
  }
  return $net
}

# Planned wire (pF) on each changed net
if { [info exists ::env(NET_LOADS)] } {
  set file [open $::env(NET_LOADS)]
  gets $file
  set planned {}
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] name wire
    set_load $wire [net_named $name]
    lappend planned $name
  }
  close $file
  foreach name $::env(ECO2_NETS) {
    if { $name ni $planned } {
      error "net $name has no planned load in $::env(NET_LOADS)"
    }
  }
}

# A clock net counts the paths launched from its registers and those they capture
proc clock_ends { net {depth 0} } {
  if { $depth > 8 } {
    error "clock net [get_full_name $net] is more than 8 stages above its registers"
  }
  set ends {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    if { [get_property $pin is_register_clock] || [get_property $instance is_macro] } {
      lappend ends {*}[get_pins -of_objects $instance]
    } else {
      lappend ends $pin
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set below [get_nets -quiet -of_objects $output]
        if { $below ne "" } {
          lappend ends {*}[clock_ends $below [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $ends
}

proc worst { pins property } {
  set value 1e30
  set where -
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack ne "INF" && $slack < $value } {
      set value $slack
      set where [get_full_name $pin]
    }
  }
  if { $value >= 1e29 } {
    return [list none -]
  }
  return [list [format %.4f $value] $where]
}

# Worst pin of the net against its Liberty max_transition and max_capacitance: limit and slack
proc limit_checks { net } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -digits 5
  set text [sta::redirect_string_end]
  set limits [dict create slew {none none} capacitance {none none}]
  set check ""
  foreach line [split $text \n] {
    if { $line eq "max slew" } {
      set check slew
    } elseif { $line eq "max capacitance" } {
      set check capacitance
    } elseif { $check ne "" && [regexp {^\S+\s+(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> limit slack] } {
      dict set limits $check [list $limit $slack]
      set check ""
    }
  }
  return $limits
}

# ns to ps and pF to fF
proc in_units { value } {
  return [expr { $value eq "none" ? "none" : [format %.2f [expr { $value * 1e3 }]] }]
}

set scene [sta::cmd_scene]
set out [open $::env(NET_TABLE) w]
puts $out [join {net driver pins pin_cap wire_cap load constant slew slew_pin setup setup_pin hold hold_pin \
  slew_limit slew_slack cap_limit cap_slack} \t]
foreach name $::env(ECO2_NETS) {
  set net [net_named $name]
  set pins [get_pins -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]

  # Tie cells and case analysis hold a net at a constant, which no path crosses
  set constant -
  foreach pin $drivers {
    set value [sta::pin_sim_logic_value $pin]
    if { $value eq "0" || $value eq "1" } {
      set constant $value
    }
  }

  set slew_value -1
  set slew_pin -
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if { $slew > $slew_value } {
      set slew_value $slew
      set slew_pin [get_full_name $pin]
    }
  }
  set slew [expr { $slew_value < 0 ? "none" : [in_units $slew_value] }]

  set ends $pins
  if { [llength [lsearch -all -inline [lmap pin $pins { sta::is_clock $pin }] 1]] } {
    lappend ends {*}[clock_ends $net]
  }
  lassign [worst $ends slack_max] setup setup_pin
  lassign [worst $ends slack_min] hold hold_pin

  set pin_cap [expr { [$net pin_capacitance $scene max] * 1e15 }]
  set wire_cap [expr { [$net wire_capacitance $scene max] * 1e15 }]
  set limits [limit_checks $net]
  lassign [dict get $limits slew] slew_limit slew_slack
  lassign [dict get $limits capacitance] cap_limit cap_slack
  set driver [expr { [llength $drivers] == 1 ? [get_full_name $drivers] : [llength $drivers] }]
  puts $out [join [list $name $driver [llength $pins] [format %.3f $pin_cap] [format %.3f $wire_cap] \
    [format %.3f [expr { $pin_cap + $wire_cap }]] $constant $slew $slew_pin $setup $setup_pin $hold $hold_pin \
    [in_units $slew_limit] [in_units $slew_slack] [in_units $cap_limit] [in_units $cap_slack]] \t]
}
close $out
puts "[llength $::env(ECO2_NETS)] nets written to $::env(NET_TABLE)"
