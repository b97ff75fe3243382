# Hold slack of listed paths, one by one, and of every net in a block's area

source [file join [file dirname [info script]] layout_session.tcl]

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr { $slack eq "INF" ? 1e30 : $slack }]
}

proc clock_net {pin} {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $clock_pin is_register_clock] } {
      return [get_full_name [get_nets -of_objects $clock_pin]]
    }
  }
  error "[get_full_name $pin] is not on a register"
}

proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "pin $name is not in the layout"
  }
  return $pin
}

set corner $::env(CORNER)
set mode $::env(MODE)
set variant $::env(VARIANT)

# Listed paths: launch pin, then capture pin, one path a line
set out [open $::env(PATH_TABLE) w]
puts $out "corner\tmode\tvariant\tfrom\tto\thold\tarrival\trequired\tsetup\tlaunch_leaf\tcapture_leaf"
set file [open $::env(HOLD_PATHS)]
set count 0
foreach line [split [read $file] \n] {
  if { [string trim $line] eq "" || [string match "#*" [string trim $line]] } {
    continue
  }
  lassign $line from to
  set row [list $corner $mode $variant $from $to]
  set min_path [lindex [find_timing_paths -path_delay min -from [pin_named $from] -to [pin_named $to]] 0]
  if { $min_path eq "" } {
    error "no hold path from $from to $to"
  }
  foreach property {slack arrival required} {
    lappend row [format %.4f [get_property $min_path $property]]
  }
  set max_path [lindex [find_timing_paths -path_delay max -from [pin_named $from] -to [pin_named $to]] 0]
  lappend row [expr { $max_path eq "" ? "none" : [format %.4f [get_property $max_path slack]] }]
  lappend row [clock_net [pin_named $from]] [clock_net [pin_named $to]]
  puts $out [join $row \t]
  incr count
}
close $file
close $out
if { $count == 0 } {
  error "$::env(HOLD_PATHS) lists no path"
}
puts "$count paths written to $::env(PATH_TABLE)"

# The area is the bounding box of the block's own cells. Every net with a pin on a cell
# placed inside it takes the worst slack of its pins, and a clock net also that of the
# registers it clocks.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set box {}
foreach instance [$block getInsts] {
  if { [string match $::env(AREA_CELLS) [$instance getName]] } {
    lassign [$instance getLocation] x y
    if { $box eq {} } {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
    }
  }
}
if { $box eq {} } {
  error "no cell matches $::env(AREA_CELLS)"
}
lassign $box x0 y0 x1 y1
set nets {}
set cells 0
foreach instance [$block getInsts] {
  lassign [$instance getLocation] x y
  if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 || [[$instance getMaster] getType] ne "CORE" } {
    continue
  }
  incr cells
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set nets [$net getName] 1
    }
  }
}

set out [open $::env(NET_TABLE) w]
puts $out "corner\tmode\tvariant\tnet\tkind\tloads\thold\thold_pin\tsetup"
dict for {name unused} $nets {
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    error "net $name of the area is not in the timing graph"
  }
  set pins [get_pins -quiet -of_objects $net]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set kind data
  if { [llength [lsearch -all -inline [lmap pin $pins { sta::is_clock $pin }] 1]] } {
    set kind clock
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin]]
      }
    }
  }
  set worst 1e30
  set worst_pin -
  set setup 1e30
  foreach pin $pins {
    if { [set slack [slack_of $pin min]] < $worst } {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
    set setup [expr { min($setup, [slack_of $pin max]) }]
  }
  set hold [expr { $worst >= 1e29 ? "none" : [format %.4f $worst] }]
  set setup [expr { $setup >= 1e29 ? "none" : [format %.4f $setup] }]
  puts $out [join [list $corner $mode $variant [get_full_name $net] $kind $loads $hold $worst_pin $setup] \t]
}
close $out
puts [format "area %.2f %.2f %.2f %.2f um: %d cells, %d nets written to %s" \
  [expr { double($x0) / $unit }] [expr { double($y0) / $unit }] [expr { double($x1) / $unit }] \
  [expr { double($y1) / $unit }] $cells [dict size $nets] $::env(NET_TABLE)]
