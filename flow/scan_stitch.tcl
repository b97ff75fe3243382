# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pins are fixed before placement, so the flow's own first placement is skipped.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock port behind a pin, through buffers and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set ports [$net getBTerms]
    if { $ports != {} } {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    switch [[$driver getMTerm] getName] {
      GCLK { set next [$inst findITerm CLK] }
      X { set next [$inst findITerm A] }
      default { return "" }
    }
    set net [$next getNet]
  }
  return ""
}

# Flops by clock; a synchronizer's stages stay together in stage order
set scan_enable [[$block findBTerm scan_en] getNet]
set units {}
set flop_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  if { [$enable_pin getNet] != $scan_enable } {
    $enable_pin disconnect
    $enable_pin connect $scan_enable
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { $clock ni $::env(SCAN_CLOCKS) } {
    error "Flop [$inst getName] is clocked from '$clock', which no scan chain takes."
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [string match $::env(SCAN_SYNC_PATTERN) $name] &&
       [regexp {^(.*)\.stages\[(\d+)\]} $name -> prefix stage] } {
    set key "$clock sync $prefix"
  } else {
    set key "$clock flop $name"
    set stage 0
  }
  dict lappend units $key [list $stage $inst]
  incr flop_count
}

# Serpentine over bands of rows, so that neighbours in a chain lie close together
set band [expr { 40 * $dbu }]
proc unit_key { entry band } {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set lengths {}
foreach clock [lsort -unique $::env(SCAN_CLOCKS)] {
  set chain_ids {}
  for { set i 0 } { $i < [llength $::env(SCAN_CLOCKS)] } { incr i } {
    if { [lindex $::env(SCAN_CLOCKS) $i] == $clock } {
      lappend chain_ids $i
    }
  }

  set ordered {}
  set total 0
  dict for {key members} $units {
    if { [lindex $key 0] != $clock } {
      continue
    }
    set members [lsort -integer -index 0 $members]
    set first [lindex $members 0]
    lassign [unit_key $first $band] row x
    lappend ordered [list $row $x [lmap member $members { lindex $member 1 }]]
    incr total [llength $members]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # Cut the serpentine into pieces of near equal length
  set count [llength $chain_ids]
  set pieces {}
  set piece {}
  set taken 0
  set done 0
  foreach unit $ordered {
    set flops [lindex $unit 2]
    lappend piece $flops
    incr taken [llength $flops]
    if { $done < $count - 1 && $taken >= round(double($total) * ($done + 1) / $count) } {
      lappend pieces $piece
      set piece {}
      incr done
    }
  }
  lappend pieces $piece
  if { [llength $pieces] != $count } {
    error "Clock $clock has $total flops, too few for $count chains."
  }

  foreach chain $chain_ids piece $pieces {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      error "Chain $chain has no scan_in or scan_out port."
    }

    # Start at the end nearer the chain's input pin
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set head [lindex $piece 0 0]
    set tail [lindex $piece end end]
    lassign [$head getLocation] head_x head_y
    lassign [$tail getLocation] tail_x tail_y
    if { abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y) } {
      set piece [lreverse $piece]
    }

    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_net_$chain"]
      $scan_in connect $previous
    }
    set flops [concat {*}$piece]
    foreach inst $flops {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The output port leaves its tie cell for the last flop
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} &&
             [llength [[$iterm getNet] getITerms]] == 1 } {
          odb::dbInst_destroy $inst
        }
      }
      if { [llength [$old_net getITerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }

    puts $chain_file "chain $chain $clock [llength $flops] [lmap inst $flops { $inst getName }]"
    dict set lengths $chain [llength $flops]
  }
}
close $chain_file

# scan_en tree: groups of eight neighbouring loads per buffer, level by level up to the port.
# The buffers are kept as built, since the placer's buffer removal would fold them away.
set fanout 8
set tree_master [[ord::get_db] findMaster sg13g2_buf_4]
set nodes {}
foreach iterm [$scan_enable getITerms] {
  if { ![$iterm isOutputSignal] } {
    set box [[$iterm getInst] getBBox]
    lappend nodes [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
}
set level 0
set tree_names {}
while { [llength $nodes] > $fanout } {
  set core [$block getCoreArea]
  set core_area [expr { double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) }]
  set step [expr { max(40 * $dbu, round(sqrt($core_area * $fanout / [llength $nodes]))) }]
  set keyed {}
  foreach node $nodes {
    lassign $node x y
    set row [expr { $y / $step }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $node]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set parents {}
  for { set i 0 } { $i < [llength $keyed] } { incr i $fanout } {
    set group [lmap entry [lrange $keyed $i [expr { $i + $fanout - 1 }]] { lindex $entry 2 }]
    # Buffers and nets get names of their own, since a SPEF reader takes a node of a
    # net that shares its name with an instance for a pin of that instance.
    set index "${level}_[expr { $i / $fanout }]"
    set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_$index"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach node $group {
      lassign $node x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_names $index
    lappend parents [list $x $y [$buffer findITerm A]]
  }
  set nodes $parents
  incr level
}
foreach node $nodes {
  set iterm [lindex $node 2]
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach index $tree_names {
  set_dont_touch [get_cells "scan_en_buffer_$index"]
  set_dont_touch [get_nets "scan_en_tree_$index"]
}
global_connect
puts "scan_en tree: [llength $tree_names] buffers in $level levels of sg13g2_buf_4, fanout $fanout."

# Balance of the core clock's chains
set core_lengths {}
dict for {chain length} $lengths {
  if { [lindex $::env(SCAN_CLOCKS) $chain] == [lindex $::env(SCAN_CLOCKS) 0] } {
    lappend core_lengths $length
  }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
puts "Scan chains: $flop_count flops, lengths [dict values $lengths]"
if { 100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT) } {
  error "Scan chains on [lindex $::env(SCAN_CLOCKS) 0] differ by more than $::env(SCAN_BALANCE_PCT)%."
}
