# Registers that capture a macro's outputs, pulled back towards its pin edge

# The read paths leave about 0.7 ns for the wire, so every register behind a macro output
# must stay near the macro. Global placement lets a few drift across the lane strip. Each
# of those moves to a spot the pull distance from the pin edge, within the macro's span,
# and the detailed placement that follows makes the spot legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($::env(MACRO_REGISTER_REACH) * $dbu) }]
set pull [expr { round($::env(MACRO_REGISTER_PULL) * $dbu) }]

# Flops behind a net, through buffers, inverters and delay cells
proc capture_flops { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if { $cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[capture_flops [$output getNet]]
        }
      }
    } elseif { [[$inst getMaster] findMTerm SCD] != "NULL" && [[$iterm getMTerm] getName] == "D" } {
      lappend found $inst
    }
  }
  return $found
}

set moved 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  # Pins face down at R0 and up at MX
  set pins_down [expr { [$macro getOrient] == "R0" }]
  set edge [expr { $pins_down ? [$box yMin] : [$box yMax] }]
  set flops {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend flops {*}[capture_flops [$iterm getNet]]
    }
  }
  foreach flop [lsort -unique $flops] {
    lassign [$flop getLocation] x y
    set distance [expr { max([$box xMin] - $x, $x - [$box xMax], 0) + abs($y - $edge) }]
    if { $distance <= $reach } {
      continue
    }
    set width [[$flop getMaster] getWidth]
    set x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set y [expr { $pins_down ? $edge - $pull - [[$flop getMaster] getHeight] : $edge + $pull }]
    $flop setLocation $x $y
    incr moved
  }
}
puts "Macro capture registers: $moved pulled back within [ord::dbu_to_microns $pull] um of their macro's pins."
