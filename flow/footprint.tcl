# Notch keep-out and signal pins from the floorplan plan

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Notch: no cell, wire or pin in the northeast quarter. The routing obstructions stand
# one spacing back from the notch face, since the router takes a pin that touches an
# obstruction for a short. The gap is too narrow for a wire. The polygon floorplan's
# own obstructions over the notch reach the face, so those on routing layers go.
lassign $::plan_notch notch_x1 notch_y1 notch_x2 notch_y2
set notch_box [lmap value $::plan_notch { expr { round($value * $dbu) }}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getType] == "ROUTING" &&
       [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == $notch_box } {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer \
      [expr { round($notch_x1 * $dbu) }] [expr { round($notch_y1 * $dbu) + [$layer getSpacing] }] \
      [expr { round($notch_x2 * $dbu) }] [expr { round($notch_y2 * $dbu) }]
  }
}
odb::dbBlockage_create $block \
  [expr { round($notch_x1 * $dbu) }] [expr { round($notch_y1 * $dbu) }] \
  [expr { round($notch_x2 * $dbu) }] [expr { round($notch_y2 * $dbu) }]

# Bus bits sort by index, so cad_data[10] follows cad_data[9]
proc pin_order { a b } {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  set by_base [string compare $base_a $base_b]
  if { $by_base != 0 } {
    return $by_base
  }
  if { $index_a eq "" } { set index_a -1 }
  if { $index_b eq "" } { set index_b -1 }
  return [expr { $index_a - $index_b }]
}

lassign $::plan_pin_layers vertical_layer horizontal_layer
set vertical_layer [$tech findLayer $vertical_layer]
set horizontal_layer [$tech findLayer $horizontal_layer]
set track [expr { round(0.48 * $dbu) }]
set row_track [expr { round(0.42 * $dbu) }]

set notch_face [expr { round([lindex $::plan_die 5] * $dbu) }]

# Exact names are claimed before wildcards, so reg_* leaves reg_clk to its own segment
set placed {}
foreach segment $::plan_pins {
  foreach pattern [lindex $segment 0] {
    if { [string first * $pattern] < 0 && [$block findBTerm $pattern] != "NULL" } {
      dict set placed $pattern 1
    }
  }
}

# Pins, evenly spread over each segment in the order of its patterns
foreach segment $::plan_pins {
  lassign $segment patterns edge start end
  set names {}
  foreach pattern $patterns {
    set matched {}
    if { [string first * $pattern] < 0 } {
      if { [$block findBTerm $pattern] != "NULL" } {
        lappend matched $pattern
      }
    } else {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed $name] &&
             [string match $pattern $name] } {
          lappend matched $name
          dict set placed $name 1
        }
      }
    }
    if { $matched == {} } {
      error "Pin pattern $pattern matches no port."
    }
    lappend names {*}[lsort -command pin_order $matched]
  }

  if { $edge == "west" } {
    set layer $horizontal_layer
    set step $row_track
  } else {
    set layer $vertical_layer
    set step $track
  }
  set width [$layer getWidth]
  set length [expr { max(2 * $width, (round([$layer getArea]) + $width - 1) / $width) }]
  set length [expr { ($length + 9) / 10 * 10 }]

  set start [expr { round($start * $dbu) }]
  set end [expr { round($end * $dbu) }]
  set count [llength $names]
  set pitch [expr { ($end - $start) / $count / $step * $step }]
  if { $pitch < 2 * $step } {
    error "Segment $edge $start-$end is too short for $count pins."
  }
  set first [expr { (($start + ($end - $start - ($count - 1) * $pitch) / 2) + $step / 2) / $step * $step }]

  set position $first
  foreach name $names {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    set half [expr { $width / 2 }]
    switch $edge {
      south {
        odb::dbBox_create $bpin $layer [expr { $position - $half }] 0 \
          [expr { $position + $half }] $length
      }
      notch {
        odb::dbBox_create $bpin $layer [expr { $position - $half }] [expr { $notch_face - $length }] \
          [expr { $position + $half }] $notch_face
      }
      west {
        odb::dbBox_create $bpin $layer 0 [expr { $position - $half }] \
          $length [expr { $position + $half }]
      }
      default {
        error "Unknown pin edge $edge."
      }
    }
    $bpin setPlacementStatus FIRM
    incr position $pitch
  }
}

# Every signal port must have found a segment
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]] } {
    error "Port [$bterm getName] is in no pin segment of the floorplan."
  }
}
puts "Placed [dict size $placed] pins."
