# Liberty views of the routed block at one corner, measured on the netlist with each of its SPEFs.
# Every data input is driven by an ideal ramp and every output loaded by a plain capacitance,
# all ports at once, and each grid point is one timing update of the whole design. Setup and
# hold come from the slack at each input with the port delays counted from the ideal clock
# edge, and the clock-to-output delays from the arrival at each output. Each view takes the
# worse value of the SPEFs entry by entry.

# Grid: clock transition by data transition for the checks, clock transition by load for the
# delays. Data transition and load step together, so each point serves both kinds of table.
set clock_slews {0.03 0.08 0.16 0.32}
set data_slews {0.02 0.08 0.16 0.32 0.64}
set loads {0.002 0.01 0.02 0.05 0.12}

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e6 }]
}

proc all_finite { values } {
  foreach value $values {
    if { ![finite $value] } {
      return 0
    }
  }
  return 1
}

proc number { value } {
  return [format %.5f $value]
}

proc table_values { values columns } {
  set rows {}
  for { set start 0 } { $start < [llength $values] } { incr start $columns } {
    lappend rows "\"[join [lmap value [lrange $values $start [expr { $start + $columns - 1 }]] { number $value }] {, }]\""
  }
  return [join $rows ", \\\n            "]
}

# Header lines of the corner's cell library that a model must share, so that its slews and
# thresholds mean what the kit's cells mean by them
proc library_header { path } {
  set keys {nom_process nom_temperature nom_voltage input_threshold_pct_rise input_threshold_pct_fall
    output_threshold_pct_rise output_threshold_pct_fall slew_lower_threshold_pct_rise
    slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall
    slew_derate_from_library}
  set found {}
  set stream [open $path]
  while { [gets $stream line] >= 0 && [dict size $found] < [llength $keys] } {
    if { [regexp {^\s*(\w+)\s*:\s*([-0-9.eE+]+)\s*;} $line -> key value] && $key in $keys } {
      dict set found $key $value
    }
  }
  close $stream
  foreach key $keys {
    if { ![dict exists $found $key] } {
      error "$path: no $key in the library header"
    }
  }
  return $found
}

# Area of the die's bounding box in um2, as the block's LEF gives its size
proc die_area { path } {
  set stream [open $path]
  set units ""
  while { [gets $stream line] >= 0 } {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if { [string match "DIEAREA*" $line] } {
      break
    }
  }
  close $stream
  set xs {}
  set ys {}
  foreach { - x y } [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
    lappend xs $x
    lappend ys $y
  }
  if { $units eq "" || [llength $xs] < 2 } {
    error "$path: no UNITS or DIEAREA"
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { double($width) * $height / $units / $units }]
}

# Bilinear lookup with linear extrapolation past the edges, as the timer reads a table
proc lookup { index_1 index_2 values x y } {
  set columns [llength $index_2]
  lassign [segment $index_1 $x] row row_fraction
  lassign [segment $index_2 $y] column column_fraction
  set at [expr { $row * $columns + $column }]
  set v00 [lindex $values $at]
  set v01 [lindex $values [expr { $at + 1 }]]
  set v10 [lindex $values [expr { $at + $columns }]]
  set v11 [lindex $values [expr { $at + $columns + 1 }]]
  return [expr { (1 - $row_fraction) * (1 - $column_fraction) * $v00 + (1 - $row_fraction) * $column_fraction * $v01
    + $row_fraction * (1 - $column_fraction) * $v10 + $row_fraction * $column_fraction * $v11 }]
}

proc segment { index value } {
  set last [expr { [llength $index] - 2 }]
  set at 0
  while { $at < $last && $value > [lindex $index [expr { $at + 1 }]] } {
    incr at
  }
  set low [lindex $index $at]
  set high [lindex $index [expr { $at + 1 }]]
  return [list $at [expr { ($value - $low) / ($high - $low) }]]
}

# Delay and transition tables of a driving cell's output pin in the kit's library
proc driver_tables { path cell pin } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { ![regexp -indices [string map [list @ $cell] {\n\s*cell \("?@"?\) \{}] $text found] } {
    error "$path: no cell $cell"
  }
  set start [lindex $found 1]
  set end [string first "\n  cell (" $text $start]
  set block [string range $text $start [expr { $end < 0 ? "end" : $end }]]
  if { ![regexp -indices [string map [list @ $pin] {\n\s*pin \("?@"?\) \{}] $block found] } {
    error "$path: cell $cell has no pin $pin"
  }
  set tables {}
  foreach name {cell_rise rise_transition cell_fall fall_transition} {
    set pattern [string map [list @ $name] {@ \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]*)\);}]
    if { ![regexp -start [lindex $found 1] $pattern $block -> index_1 index_2 values] } {
      error "$path: no $name table on $cell/$pin"
    }
    set numbers [regexp -all -inline {[-0-9.eE+]+} [string map {"\\" " "} $values]]
    set index_1 [split [string map {" " ""} $index_1] ,]
    set index_2 [split [string map {" " ""} $index_2] ,]
    if { [llength $numbers] != [llength $index_1] * [llength $index_2] } {
      error "$path: $cell/$pin $name has [llength $numbers] values for a [llength $index_1] x [llength $index_2] table"
    }
    dict set tables $name [list $index_1 $index_2 $numbers]
  }
  return $tables
}

# Delay and slew of a driving cell into the lumped pin capacitance, with an ideal edge at its
# input and no derate, as a user's timer sees it at the model's pin. The timer counts only what
# the load adds to the cell's unloaded delay, since the input delay holds the rest.
proc lumped_drive { tables rf load } {
  set delay [expr { [lookup {*}[dict get $tables cell_$rf] 0.0 $load] - [lookup {*}[dict get $tables cell_$rf] 0.0 0.0] }]
  set slew [lookup {*}[dict get $tables ${rf}_transition] 0.0 $load]
  return [list $delay $slew]
}

if { [catch {
  # Parasitics as name and SPEF pairs, such as drawn and filled
  set spef_inputs $::env(SPEF_INPUTS)
  if { [llength $spef_inputs] == 0 || [llength $spef_inputs] % 2 != 0 } {
    error "SPEF_INPUTS must hold name and SPEF pairs"
  }
  set passes [dict keys $spef_inputs]

  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_DEF)
  read_spef [lindex $spef_inputs 1]

  # The constraints are read before the clocks are propagated, so that each port delay counts
  # from the ideal clock edge and not from a register of the tree.
  set ::clock_tree_built 0
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]

  # The user's own constraints add the clock uncertainty
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set scene [sta::cmd_scene]

  # Ports by kind
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  set clock_ports [get_ports $clock_names]
  set timed_inputs {}
  set timed_outputs {}
  set untimed {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set net [get_nets -quiet $name]
    if { $net eq "" || [lsearch -exact [lmap other [get_ports -quiet -of_objects $net] { get_full_name $other }] $name] < 0 } {
      error "no net named $name on port $name"
    }
    dict set direction $name [get_property $port direction]
    if { $name in $clock_names } {
      continue
    }
    set domains [lmap clock [get_property $pin clock_domains] { get_name $clock }]
    set held [sta::pin_case_logic_value $pin]
    if { $held in {0 1} } {
      dict set untimed $name "held at $held by case analysis"
    } elseif { [llength $domains] == 0 } {
      dict set untimed $name "on no clock"
    } elseif { [llength $domains] > 1 } {
      error "$name is timed against several clocks ($domains), which one arc can't carry"
    } elseif { [dict get $direction $name] eq "input" } {
      dict set related $name [lindex $domains 0]
      lappend timed_inputs $port
    } else {
      dict set related $name [lindex $domains 0]
      lappend timed_outputs $port
    }
  }
  puts "ports: [llength $clock_ports] clocks, [llength $timed_inputs] timed inputs,\
    [llength $timed_outputs] timed outputs, [dict size $untimed] untimed"

  # One timing update per grid point. S = period - slack - input delay is the setup value and
  # H = input delay - slack the hold value, both against the clock at the clock pin.
  # The timer reduces each SPEF net once, with the port load it has at that moment, and keeps
  # the reduction through later set_load commands. The SPEF is therefore read again after every
  # change of the output load, so that each load sits at the port node behind the routed wire.
  set started [clock seconds]
  set measured {}
  set capacitance {}
  set untimed_slack {}
  foreach {pass spef} $spef_inputs {
    if { $pass ne [lindex $passes 0] } {
      read_spef $spef
    }
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      dict set capacitance $pass $name [expr { [[get_nets $name] capacitance $scene max] * 1e12 }]
    }
    set tables {}
    foreach data_slew $data_slews load $loads {
      set_load $load $timed_outputs
      read_spef $spef
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        set_input_transition $data_slew $timed_inputs
        foreach port $timed_inputs {
          set name [get_full_name $port]
          set pin [sta::get_port_pin $port]
          set period [get_property [get_clocks [dict get $related $name]] period]
          dict set budget $name max [get_property $pin arrival_max_rise]
          dict set budget $name min [get_property $pin arrival_min_rise]
          foreach rf {rise fall} {
            set slack [get_property $pin slack_max_$rf]
            set delay [get_property $pin arrival_max_$rf]
            dict lappend tables [list $name setup $rf] \
              [expr { [finite $slack] && [finite $delay] ? $period - $slack - $delay : "none" }]
            set slack [get_property $pin slack_min_$rf]
            set delay [get_property $pin arrival_min_$rf]
            dict lappend tables [list $name hold $rf] \
              [expr { [finite $slack] && [finite $delay] ? $delay - $slack : "none" }]
          }
        }
        foreach port $timed_outputs {
          set name [get_full_name $port]
          set pin [sta::get_port_pin $port]
          foreach rf {rise fall} {
            foreach side {max min} {
              dict lappend tables [list $name delay_$side $rf] [get_property $pin arrival_${side}_$rf]
              dict lappend tables [list $name slew_$side $rf] [get_property $pin slew_${side}_$rf]
            }
          }
        }
        dict for {name reason} $untimed {
          if { [dict get $direction $name] eq "input" } {
            set slack [get_property [sta::get_port_pin [get_ports $name]] slack_max]
            if { [finite $slack] && (![dict exists $untimed_slack $name] || $slack < [dict get $untimed_slack $name]) } {
              dict set untimed_slack $name $slack
            }
          }
        }
        puts "$pass point clock [number $clock_slew] data [number $data_slew] load [number $load]\
          at [expr { [clock seconds] - $started }] s"
      }
    }

    # Back to rows by clock transition
    set rows [llength $clock_slews]
    set columns [llength $data_slews]
    dict for {key values} $tables {
      set ordered {}
      for { set row 0 } { $row < $rows } { incr row } {
        for { set column 0 } { $column < $columns } { incr column } {
          lappend ordered [lindex $values [expr { $column * $rows + $row }]]
        }
      }
      dict set measured $pass $key $ordered
    }
  }

  # Anchor at the constraints' drivers. The routed net behind a pin delays a real driver more
  # than the lumped pin capacitance does, and its slew reaches the first sinks sooner than an
  # ideal ramp through the same wires, while the user's timer derates neither the driver nor the
  # model's pin. A user's timer can't tell such a driver from an ideal ramp of the same slew,
  # so a table can't match both. Each table is shifted only where the driver makes the netlist
  # worse than the ramps, so that the model bounds the routed netlist under an ideal ramp and
  # under the constraints' drivers and loads. The clock's driver and the input's are measured
  # one after the other and bounded apart, because the one can make up for the other at the
  # constraints' drivers but not with a ramp on either pin.
  set lines [split [read [set stream [open $::env(DRIVER_SDC)]]] "\n"]
  close $stream
  set drivers {}
  set driver_lines {}
  set sdc_load ""
  foreach line $lines {
    if { [regexp {^set_driving_cell -lib_cell (\S+) -pin (\S+) (\[.*\])$} $line -> cell pin objects] } {
      foreach port [subst $objects] {
        set name [get_full_name $port]
        dict set drivers $name [list $cell $pin]
        dict lappend driver_lines [expr { $name in $clock_names ? "clock" : "data" }] \
          "set_driving_cell -lib_cell $cell -pin $pin \[get_ports {$name}\]"
      }
    } elseif { [regexp {^set_load (\S+) } $line -> sdc_load] } {
      eval $line
    }
  }
  if { $sdc_load eq "" } {
    error "$::env(DRIVER_SDC): no set_load"
  }

  # Lumped drives of each pass
  set driver_library [lindex $::env(CORNER_LIBS) 0]
  set driver_tables {}
  set lumped {}
  foreach {pass spef} $spef_inputs {
    foreach name [concat $clock_names [lmap port $timed_inputs { get_full_name $port }]] {
      if { ![dict exists $drivers $name] } {
        error "$::env(DRIVER_SDC) gives $name no driving cell"
      }
      set driver [dict get $drivers $name]
      if { ![dict exists $driver_tables $driver] } {
        dict set driver_tables $driver [driver_tables $driver_library {*}$driver]
      }
      foreach rf {rise fall} {
        dict set lumped $pass $name $rf [lumped_drive [dict get $driver_tables $driver] $rf [dict get $capacitance $pass $name]]
      }
    }
    foreach clock [all_clocks] {
      set source [get_full_name [get_property $clock sources]]
      dict set clock_pin $pass [get_name $clock] [dict get $lumped $pass $source rise]
      puts "$pass clock $source lumped drive [join [lmap value [dict get $lumped $pass $source rise] { number $value }] { ns, slew }] ns\
        into [number [dict get $capacitance $pass $source]] pF"
    }
  }

  # Setup and hold values with the clock's driver and a ramp of the input's lumped slew, then
  # with both drivers. Each SPEF is read again for the constraints' load in its reductions.
  set anchors {}
  foreach kind {clock data} {
    foreach line [dict get $driver_lines $kind] {
      eval $line
    }
    foreach {pass spef} $spef_inputs {
      read_spef $spef
      foreach port $timed_inputs {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set clock [dict get $related $name]
        set period [get_property [get_clocks $clock] period]
        lassign [dict get $clock_pin $pass $clock] clock_delay clock_slew
        if { $kind eq "clock" } {
          foreach rf {rise fall} {
            set_input_transition -$rf [lindex [dict get $lumped $pass $name $rf] 1] $port
          }
        }
        foreach rf {rise fall} {
          lassign [dict get $lumped $pass $name $rf] data_delay data_slew
          if { $kind eq "clock" } {
            set data_delay 0.0
          }
          set slack [get_property $pin slack_max_$rf]
          set value [expr { $period - $slack - [dict get $budget $name max] + $clock_delay - $data_delay }]
          dict set anchors $pass $kind [list $name setup $rf] [list $value $clock_slew $data_slew [finite $slack]]
          set slack [get_property $pin slack_min_$rf]
          set value [expr { [dict get $budget $name min] + $data_delay - $clock_delay - $slack }]
          dict set anchors $pass $kind [list $name hold $rf] [list $value $clock_slew $data_slew [finite $slack]]
        }
      }

      # Clock-to-output arrivals, which the inputs' drivers leave as they are
      if { $kind eq "clock" } {
        foreach port $timed_outputs {
          set name [get_full_name $port]
          set pin [sta::get_port_pin $port]
          lassign [dict get $clock_pin $pass [dict get $related $name]] clock_delay clock_slew
          foreach rf {rise fall} {
            foreach side {max min} {
              set arrival [get_property $pin arrival_${side}_$rf]
              dict set anchors $pass clock [list $name delay_$side $rf] \
                [list [expr { $arrival - $clock_delay }] $clock_slew $sdc_load [finite $arrival]]
              set slew [get_property $pin slew_${side}_$rf]
              dict set anchors $pass clock [list $name slew_$side $rf] [list $slew $clock_slew $sdc_load [finite $slew]]
            }
          }
        }
      }
    }
  }

  # Shifts toward the pessimistic side only: up for setup, hold, late delays and slews, down
  # for early ones
  set worse {setup max hold max delay_max max slew_max max delay_min min slew_min min}
  foreach {pass spef} $spef_inputs {
    set shifts {}
    dict for {key anchor} [dict get $anchors $pass clock] {
      lassign $anchor clock_value clock_slew other timed
      set values [dict get $measured $pass $key]
      set kind [lindex $key 1]
      if { !$timed || ![all_finite $values] } {
        continue
      }
      set second [expr { $kind in {setup hold} ? $data_slews : $loads }]
      set parts [list [expr { $clock_value - [lookup $clock_slews $second $values $clock_slew $other] }]]
      if { $kind in {setup hold} } {
        lassign [dict get $anchors $pass data $key] target - - timed
        if { !$timed } {
          continue
        }
        lappend parts [expr { $target - $clock_value }]
      }
      set rule [dict get $worse $kind]
      set shift 0.0
      foreach part $parts {
        set shift [expr { $shift + [tcl::mathfunc::$rule 0.0 $part] }]
      }
      dict set measured $pass $key [lmap value $values { expr { $value + $shift } }]
      dict lappend shifts $kind [tcl::mathop::+ {*}$parts]
      dict lappend shifts "$kind kept" $shift
      dict lappend shifts "$kind clock" [lindex $parts 0]
      if { [llength $parts] > 1 } {
        dict lappend shifts "$kind input" [lindex $parts 1]
      }
    }
    dict for {kind values} $shifts {
      puts "$pass anchor shift $kind from [number [tcl::mathfunc::min {*}$values]] to [number [tcl::mathfunc::max {*}$values]] ns"
    }
  }

  # The worse of the passes entry by entry: the larger setup and hold, late delay and slew, and
  # the smaller early delay and slew. Fill delays the clock tree as well as the data paths, so
  # at some inputs it adds setup slack and takes hold slack, and neither SPEF bounds every port.
  set envelope {}
  set from {}
  dict for {key values} [dict get $measured [lindex $passes 0]] {
    set rule [dict get $worse [lindex $key 1]]
    set combined {}
    for { set at 0 } { $at < [llength $values] } { incr at } {
      set entries [lmap pass $passes { lindex [dict get $measured $pass $key] $at }]
      if { ![all_finite $entries] } {
        lappend combined none
        continue
      }
      set value [tcl::mathfunc::$rule {*}$entries]
      lappend combined $value
      dict incr from "[lindex $key 1] [lindex $passes [lsearch -exact -real $entries $value]]"
    }
    dict set envelope $key $combined
  }
  dict for {source count} $from {
    puts "envelope $source $count entries"
  }

  # Library text, the same arcs in both views
  set header [library_header [lindex $::env(CORNER_LIBS) 0]]
  set area [die_area $::env(LAYOUT_DEF)]
  set design $::env(DESIGN)
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set buses {}
  foreach name [dict keys $direction] {
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend buses $bus $bit
    }
  }

  # The hand-off pair, and with MODEL_PASSES a pair of each SPEF alone
  set views [list max $::env(MODEL_MAX) $envelope "" min $::env(MODEL_MIN) $envelope ""]
  if { [info exists ::env(MODEL_PASSES)] } {
    foreach pass $passes {
      file mkdir [file join $::env(MODEL_PASSES) $pass]
      foreach side {max min} {
        set name [file tail $::env([string toupper "model_$side"])]
        lappend views $side [file join $::env(MODEL_PASSES) $pass $name] [dict get $measured $pass] $pass
      }
    }
  }

  foreach {side path view_tables pass} $views {
    set sources [expr { $pass eq "" ? $passes : [list $pass] }]
    set spefs [lmap source $sources { file tail [dict get $spef_inputs $source] }]
    set lines {}
    lappend lines "/* Generated by flow/liberty_model.tcl from [file tail $::env(LAYOUT_DEF)], [join $spefs {, }]\
      and [file tail $::env(MODEL_SDC)]"
    lappend lines "   in the $mode mode at the $corner corner, [expr { $side eq "max" ? "late" : "early" }] delays; read it with read_liberty -$side"
    lappend lines "   beside the other view."
    lappend lines ""
    if { $pass eq "" } {
      lappend lines "   Every table is the worse of the parasitics as drawn and with the chip's metal fill over"
      lappend lines "   the L (Metal1 to TopMetal2, extracted as a grounded net), each measured and anchored on"
      lappend lines "   its own, so that the view bounds the block filled or not. Fill delays the clock tree as"
      lappend lines "   well as the data paths, and neither set of parasitics is the worse one at every port."
      lappend lines "   Setup and hold values and late delays and slews are the larger of the two, early delays"
      lappend lines "   and slews the smaller. Pin capacitance is the [expr { $side eq "max" ? "larger" : "smaller" }] of the two in this view."
    } else {
      lappend lines "   Measured with the $pass parasitics alone. It does not bound the block with the other"
      lappend lines "   parasitics, and serves the model comparison's self-test."
    }
    lappend lines ""
    lappend lines "   Setup and hold values count from the clock at the clock pin and hold the block's own"
    lappend lines "   clock tree, wires from the pins and on-chip derates. They leave out the clock uncertainty,"
    lappend lines "   which the user's constraints add, and every path that starts and ends inside the block."
    lappend lines "   The tables bound the block both with ideal ramps at the pins and with the constraints'"
    lappend lines "   drivers ([join [lsort -unique [lmap name $clock_names { lindex [dict get $drivers $name] 0 }]] {, }] on the clocks,\
      [join [lsort -unique [lmap port $timed_inputs { lindex [dict get $drivers [get_full_name $port]] 0 }]] {, }] on the other inputs)"
    lappend lines "   and $sdc_load pF on the outputs, which are worse at some pins than a ramp of the same slew."
    lappend lines "   Pin capacitance is the whole net behind the pin, wires and sinks, from the SPEF."
    lappend lines "   An output's load is what the user adds at the pin, beyond the routed wire to it."
    dict for {name reason} $untimed {
      set note "$name has no timing arc: $reason"
      if { [dict exists $untimed_slack $name] && ![string match held* $reason] } {
        append note ", worst slack to its bound inside the block [number [dict get $untimed_slack $name]] ns"
      }
      lappend lines "   $note."
    }
    lappend lines "*/"
    lappend lines "library ([file rootname [file tail $path]]) {"
    lappend lines "  delay_model : table_lookup;"
    lappend lines "  time_unit : \"1ns\";"
    lappend lines "  voltage_unit : \"1V\";"
    lappend lines "  current_unit : \"1uA\";"
    lappend lines "  pulling_resistance_unit : \"1kohm\";"
    lappend lines "  leakage_power_unit : \"1pW\";"
    lappend lines "  capacitive_load_unit (1, pf);"
    dict for {key value} $header {
      lappend lines "  $key : $value;"
    }
    lappend lines "  voltage_map (VDD, [dict get $header nom_voltage]);"
    lappend lines "  voltage_map (VSS, 0.0);"
    lappend lines "  lu_table_template (check_table) {"
    lappend lines "    variable_1 : related_pin_transition;"
    lappend lines "    variable_2 : constrained_pin_transition;"
    lappend lines "    index_1 (\"[join $clock_slews {, }]\");"
    lappend lines "    index_2 (\"[join $data_slews {, }]\");"
    lappend lines "  }"
    lappend lines "  lu_table_template (delay_table) {"
    lappend lines "    variable_1 : input_net_transition;"
    lappend lines "    variable_2 : total_output_net_capacitance;"
    lappend lines "    index_1 (\"[join $clock_slews {, }]\");"
    lappend lines "    index_2 (\"[join $loads {, }]\");"
    lappend lines "  }"
    dict for {bus bits} $buses {
      set high [tcl::mathfunc::max {*}$bits]
      set low [tcl::mathfunc::min {*}$bits]
      lappend lines "  type (${bus}_bus) {"
      lappend lines "    base_type : array;"
      lappend lines "    data_type : bit;"
      lappend lines "    bit_width : [expr { $high - $low + 1 }];"
      lappend lines "    bit_from : $high;"
      lappend lines "    bit_to : $low;"
      lappend lines "    downto : true;"
      lappend lines "  }"
    }
    lappend lines "  cell ($design) {"
    lappend lines "    area : [format %.1f $area];"
    lappend lines "    dont_touch : true;"
    lappend lines "    dont_use : true;"
    lappend lines "    interface_timing : true;"
    lappend lines "    is_macro_cell : true;"
    lappend lines "    pg_pin (VDD) {"
    lappend lines "      voltage_name : VDD;"
    lappend lines "      pg_type : primary_power;"
    lappend lines "    }"
    lappend lines "    pg_pin (VSS) {"
    lappend lines "      voltage_name : VSS;"
    lappend lines "      pg_type : primary_ground;"
    lappend lines "    }"

    set written {}
    foreach name [lsort -dictionary [dict keys $direction]] {
      set indent "    "
      if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
        if { $bus in $written } {
          continue
        }
        lappend written $bus
        lappend lines "    bus ($bus) \{"
        lappend lines "      bus_type : ${bus}_bus;"
        lappend lines "      direction : [dict get $direction $name];"
        set members [lmap bit [lsort -integer -decreasing [dict get $buses $bus]] { string cat $bus "\[$bit\]" }]
        set indent "      "
      } else {
        set members [list $name]
      }
      foreach member $members {
        set pin_direction [dict get $direction $member]
        lappend lines "$indent  pin ($member) {"
        lappend lines "$indent    direction : $pin_direction;"
        if { $member in $clock_names } {
          lappend lines "$indent    clock : true;"
        }
        if { $pin_direction eq "input" } {
          set pin_capacitance [tcl::mathfunc::$side {*}[lmap source $sources { dict get $capacitance $source $member }]]
          lappend lines "$indent    capacitance : [number $pin_capacitance];"
          # Clock tables stop at the largest clock slew, so the view admits no slower clock
          if { $member in $clock_names } {
            lappend lines "$indent    max_transition : [lindex $clock_slews end];"
          } else {
            lappend lines "$indent    max_transition : [lindex $data_slews end];"
          }
        } else {
          lappend lines "$indent    max_capacitance : [lindex $loads end];"
        }
        lappend lines "$indent    related_power_pin : VDD;"
        lappend lines "$indent    related_ground_pin : VSS;"
        if { [dict exists $related $member] && $pin_direction eq "input" } {
          foreach check {setup hold} {
            set tables {}
            foreach rf {rise fall} {
              set values [dict get $view_tables [list $member $check $rf]]
              if { [all_finite $values] } {
                lappend tables "$indent      ${rf}_constraint (check_table) {"
                lappend tables "$indent        values ([table_values $values $columns]);"
                lappend tables "$indent      }"
              }
            }
            if { [llength $tables] } {
              lappend lines "$indent    timing () {"
              lappend lines "$indent      related_pin : \"[get_full_name [get_property [get_clocks [dict get $related $member]] sources]]\";"
              lappend lines "$indent      timing_type : ${check}_rising;"
              lappend lines {*}$tables
              lappend lines "$indent    }"
            }
          }
        } elseif { [dict exists $related $member] } {
          set tables {}
          foreach rf {rise fall} {
            set delays [dict get $view_tables [list $member delay_$side $rf]]
            set slews [dict get $view_tables [list $member slew_$side $rf]]
            if { [all_finite [concat $delays $slews]] } {
              lappend tables "$indent      cell_$rf (delay_table) {"
              lappend tables "$indent        values ([table_values $delays $columns]);"
              lappend tables "$indent      }"
              lappend tables "$indent      ${rf}_transition (delay_table) {"
              lappend tables "$indent        values ([table_values $slews $columns]);"
              lappend tables "$indent      }"
            }
          }
          if { [llength $tables] } {
            lappend lines "$indent    timing () {"
            lappend lines "$indent      related_pin : \"[get_full_name [get_property [get_clocks [dict get $related $member]] sources]]\";"
            lappend lines "$indent      timing_type : rising_edge;"
            lappend lines {*}$tables
            lappend lines "$indent    }"
          }
        }
        lappend lines "$indent  }"
      }
      if { $indent ne "    " } {
        lappend lines "    \}"
      }
    }
    lappend lines "  }"
    lappend lines "}"
    set stream [open $path.tmp w]
    puts $stream [join $lines "\n"]
    close $stream
    file rename -force $path.tmp $path
    puts "wrote $path"
  }
} message] } {
  puts "Error: $message"
  puts $::errorInfo
  exit 1
}
exit 0
