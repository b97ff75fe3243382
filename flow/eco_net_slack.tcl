# Worst setup and hold slack through every net of an ECO, on extracted wires

# The sign-off run's session unless TIMING_SESSION names another (layout_session.tcl)
set session [expr { [info exists ::env(TIMING_SESSION)] ? $::env(TIMING_SESSION) : "signoff_session.tcl" }]
source [file join [file dirname [info script]] $session]

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr { $slack eq "INF" ? 1e30 : $slack }]
}

# A clock net counts the paths launched from its registers and those they capture
proc clock_ends {net {depth 0}} {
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

# Rerouted nets by their DEF names, then every net of the ECO's own cells
set names {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  set found [get_nets -quiet $name]
  if { [llength $found] != 1 || [get_full_name $found] ne [string map {\\ {}} $name] } {
    error "net $name of $::env(ECO_NETS) is not in the layout"
  }
  dict set names [get_full_name $found] rerouted
}
close $file
set eco_cells [get_cells -quiet eco1_*]
if { [llength $eco_cells] == 0 } {
  error "the layout holds no eco1_* cells"
}
foreach pin [get_pins -of_objects $eco_cells] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && ![dict exists $names [get_full_name $net]] } {
    dict set names [get_full_name $net] cell
  }
}

set out [open $::env(SLACK_TABLE) w]
puts $out "corner\tmode\tnet\tsource\tkind\tsetup\thold\tsetup_pin\thold_pin"
dict for {name source} $names {
  set net [get_nets $name]
  set kind data
  set pins [get_pins -quiet -of_objects $net]
  if { [llength [lsearch -all -inline [lmap pin $pins { sta::is_clock $pin }] 1]] } {
    set kind clock
    lappend pins {*}[clock_ends $net]
  }
  if { [llength $pins] == 0 } {
    error "net $name has no pins"
  }
  set row [list $::env(CORNER) $::env(MODE) $name $source $kind]
  foreach side {max min} {
    set worst 1e30
    set worst_pin -
    foreach pin $pins {
      if { [set slack [slack_of $pin $side]] < $worst } {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    lappend row [expr { $worst >= 1e29 ? "none" : [format %.4f $worst] }]
    set worst_pins($side) $worst_pin
  }
  puts $out [join [concat $row $worst_pins(max) $worst_pins(min)] \t]
}
close $out
puts "[dict size $names] nets written to $::env(SLACK_TABLE)"
