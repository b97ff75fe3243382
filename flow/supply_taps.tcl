# Supply pins: five TopMetal2 taps for each of VDD and VSS, fed from the chip's ring

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set half_tap [expr { round($::plan_tap_width * $dbu / 2) }]
set pair [expr { round(($::plan_tap_width + $::plan_tap_gap) * $dbu) }]

# Strap of the net on the layer whose centre line lies nearest to the target
proc nearest_strap { net layer target } {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $layer || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      if { [$layer getDirection] == "VERTICAL" } {
        set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } else {
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set distance [expr { abs($centre - $target) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $box]
      }
    }
  }
  if { $best == {} } {
    error "No [$layer getName] strap of [$net getName] to tap."
  }
  return [lindex $best 1]
}

# TopVia2 that the grid uses between a TopMetal1 and a TopMetal2 strap
proc strap_via { net tm1 tm2 } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via != "NULL" && [$via getBottomLayer] == $tm1 && [$via getTopLayer] == $tm2 } {
          return $via
        }
      }
    }
  }
  error "The grid of [$net getName] has no TopMetal1 to TopMetal2 via."
}

set nets {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "Supply net $name is missing."
  }
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  lappend nets $net $bterm [odb::dbSWire_create $net ROUTED]
}

foreach tap $::plan_taps {
  lassign $tap edge position
  set position [expr { round($position * $dbu) }]
  set offset [expr { -$pair / 2 }]
  foreach {net bterm swire} $nets {
    set bpin [odb::dbBPin_create $bterm]
    switch $edge {
      west - east {
        # Straight on from the end of a TopMetal2 strap to the die edge
        set strap [nearest_strap $net $tm2 [expr { $position + $offset }]]
        set centre [expr { ([$strap yMin] + [$strap yMax]) / 2 }]
        # The stub covers the whole pin even where the strap ends within a pin's width of the edge
        if { $edge == "west" } {
          set x1 [$die xMin]
          set x2 [expr { max([$strap xMin], $x1 + 2 * $half_tap) }]
        } else {
          set x2 [$die xMax]
          set x1 [expr { min([$strap xMax], $x2 - 2 * $half_tap) }]
        }
        set y1 [expr { $centre - $half_tap }]
        set y2 [expr { $centre + $half_tap }]
        odb::dbSBox_create $swire $tm2 $x1 $y1 $x2 $y2 STRIPE
        if { $edge == "west" } {
          odb::dbBox_create $bpin $tm2 $x1 $y1 [expr { $x1 + 2 * $half_tap }] $y2
        } else {
          odb::dbBox_create $bpin $tm2 [expr { $x2 - 2 * $half_tap }] $y1 $x2 $y2
        }
      }
      south {
        # TopMetal1 strap down to the die edge, and a TopMetal2 pin on its end
        set strap [nearest_strap $net $tm1 [expr { $position + $offset }]]
        set centre [expr { ([$strap xMin] + [$strap xMax]) / 2 }]
        odb::dbSBox_create $swire $tm1 [$strap xMin] [$die yMin] [$strap xMax] [$strap yMin] STRIPE
        set x1 [expr { $centre - $half_tap }]
        set x2 [expr { $centre + $half_tap }]
        set y2 [expr { [$die yMin] + 2 * $half_tap }]
        odb::dbSBox_create $swire $tm2 $x1 [$die yMin] $x2 $y2 STRIPE
        odb::dbSBox_create $swire [strap_via $net $tm1 $tm2] $centre [expr { ([$die yMin] + $y2) / 2 }] STRIPE
        odb::dbBox_create $bpin $tm2 $x1 [$die yMin] $x2 $y2
      }
      default {
        error "Unknown tap edge $edge."
      }
    }
    $bpin setPlacementStatus FIRM
    incr offset $pair
  }
}

foreach name {VDD VSS} {
  check_power_grid -net $name
}
puts "Supply taps: [llength $::plan_taps] for each of VDD and VSS."
