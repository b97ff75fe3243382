# ECO 1 on the routed layout: netlist edits, spare cells, placement of the new cells and
# global routing of the nets they touch

set out_dir $::env(ECO_LAYOUT_DIR)
set prefix $::env(ECO_PREFIX)
set spare_prefix $::env(ECO_SPARE_PREFIX)

# Views, the routed database and the flow's constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every connection made or broken below marks its net, whose wires are then routed anew
global_route -start_incremental
set touched [dict create]

proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# A net kept as built (the scan_en tree) takes a new load with its mark lifted for the edit
proc attach { iterm net } {
  touch [$iterm getNet]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [$master isSequential] || [$master findMTerm SCD] != "NULL" }]
}

# Cells released in the cell report: fillers, taps and antenna diodes are physical only
proc is_logic { inst } {
  set type [[$inst getMaster] getType]
  return [expr { $type ni {BLOCK CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} }]
}

# Removes every gate in the list whose outputs drive nothing, and then the gates that
# fed only those, and returns the names of the removed cells
proc sweep { insts } {
  set removed {}
  while { [llength $insts] > 0 } {
    set inst [lindex $insts end]
    set insts [lrange $insts 0 end-1]
    if { [$inst isDoNotTouch] || [is_register $inst] || ![is_logic $inst] } {
      continue
    }
    set outputs {}
    set dead 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
        if { $net != "NULL" && [loads $net] > 0 } {
          set dead 0
        }
        lappend outputs $net
      }
    }
    if { !$dead || [llength $outputs] == 0 } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if { $net != "NULL" } {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      touch $net
      set source [driver $net]
      if { $source != "NULL" } {
        lappend insts [$source getInst]
      }
    }
  }
  return $removed
}

# Released layout: its logic cells, for the spare count, and its fillers, put back after routing
set logic_cells 0
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  } elseif { [is_logic $inst] && [$inst isPlaced] } {
    incr logic_cells
  }
}
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set released_places [dict create]
foreach inst [$block getInsts] {
  dict set released_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
puts "Released layout: $logic_cells placed logic cells, [llength $fillers] fillers."

# Tie cells without load. The stitch left them behind a scan output's buffer (run V1).
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
    lappend ties $inst
  }
}
set removed_ties [sweep $ties]
puts "Tie cells without load removed: [llength $removed_ties]"
if { [llength $removed_ties] != $::env(ECO_DEAD_TIES) } {
  error "Expected $::env(ECO_DEAD_TIES) tie cells without load, found [llength $removed_ties]."
}

# New registers and the fan-in cones of new and changed ones, from the new netlist. The
# database keeps the brackets of bus bits in names escaped.
source $::env(ECO_CONES)

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc leaf_net { reference } {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      set inst [$::block findInst [db_name $name]]
      if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL" } {
        error "Cone leaf $name/$pin is not in the layout."
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      # An input behind its port buffer is read after the buffer.
      set bterm [$::block findBTerm $name]
      if { $bterm == "NULL" } {
        error "Cone leaf port $name is not in the layout."
      }
      set net [$bterm getNet]
      set sinks [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $sinks] == 1 && [string match sg13g2_buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]] } {
        return [[[[lindex $sinks 0] getInst] findITerm X] getNet]
      }
      return $net
    }
  }
  error "Unknown cone leaf $reference"
}

set new_cells {}
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master q_net
  set name [db_name $name]
  set q_net [db_name $q_net]
  if { [$block findInst $name] != "NULL" || [$block findNet $q_net] != "NULL" } {
    error "New register $name or its net $q_net is in the layout already."
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm Q] connect [odb::dbNet_create $block $q_net]
  lappend new_cells $inst
  lappend new_flops $inst
}
foreach entry $eco_gates {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    set net [leaf_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}

set old_drivers {}
set changed 0
foreach entry $eco_targets {
  lassign $entry name pin reference
  set net [leaf_net $reference]
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" && [driver $old] != "NULL" } {
    lappend old_drivers [[driver $old] getInst]
  }
  attach $iterm $net
  incr changed
}
set swept [sweep $old_drivers]
puts "Cones: [llength $new_flops] new registers, $changed inputs rebuilt, [expr { [llength $new_cells] - [llength $new_flops] }] gates added, [llength $swept] gates left without load removed."

# Nets that the cones took over the fanout limit of 8: the new loads go behind a buffer
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set fanout_buffers 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" || [loads $net] <= $fanout_limit || [driver $net] == "NULL" } {
    continue
  }
  set moved [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]] ? $iterm : [continue] }
  }]
  if { [llength $moved] == 0 || [llength $moved] > $fanout_limit || [loads $net] - [llength $moved] + 1 > $fanout_limit } {
    error "Net $name has [loads $net] loads, [llength $moved] of them new: no single buffer brings it under $fanout_limit."
  }
  set buffer [odb::dbInst_create $block $buffer_master "${prefix}_fanout_$fanout_buffers"]
  set branch [odb::dbNet_create $block "${prefix}_fanout_net_$fanout_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  touch $branch
  lappend new_cells $buffer
  incr fanout_buffers
}
puts "Fanout: $fanout_buffers buffers for nets over $fanout_limit loads."
write_db $out_dir/1_cones.odb

# New registers start beside the neighbour's bit of the same index
set neighbour $::env(ECO_NEIGHBOUR)
set neighbour_bits {}
foreach inst [$block getInsts] {
  if { [regexp "^[string map {. \\.} $neighbour]\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit] } {
    dict set neighbour_bits $bit $inst
  }
}
if { [dict size $neighbour_bits] == 0 } {
  error "No register $neighbour in the layout."
}
set sum_x 0
set sum_y 0
dict for {bit inst} $neighbour_bits {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr { $sum_x / [dict size $neighbour_bits] }] [expr { $sum_y / [dict size $neighbour_bits] }]]
foreach inst $new_flops {
  set location $middle
  if { [regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit] && [dict exists $neighbour_bits $bit] } {
    set location [[dict get $neighbour_bits $bit] getLocation]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set reference [dict get $neighbour_bits 0]

# Clock, reset and scan enable: each new flop joins the nearest net of the neighbour's
# tree that has room under the fanout limit, so no tree gets a new level
proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_root { net } {
  while { [driver $net] != "NULL" && [is_buffer [[driver $net] getInst]] } {
    set net [[[[driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

proc tree_nets { root } {
  set pending [list $root]
  set nets {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc nearest_with_room { nets inst } {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    if { [loads $net] >= $::fanout_limit || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set source [driver $net]
    if { $source == "NULL" } {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    } else {
      set box [[$source getInst] getBBox]
    }
    set distance [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "No net of the tree has room for [$inst getName]."
  }
  return $best
}

set trees [dict create]
foreach pin {CLK RESET_B SCE} {
  set nets [tree_nets [tree_root [[$reference findITerm $pin] getNet]]]
  if { $pin == "CLK" } {
    # Leaf nets only, so that the new flops see the neighbours' latency
    set nets [lmap net $nets {
      set leaf 1
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![is_register [$iterm getInst]] } {
          set leaf 0
        }
      }
      expr { $leaf ? $net : [continue] }
    }]
  }
  dict set trees $pin $nets
}
foreach inst $new_flops {
  foreach pin {CLK RESET_B} {
    set net [nearest_with_room [dict get $trees $pin] $inst]
    attach [$inst findITerm $pin] $net
    puts "[$inst getName] $pin on [$net getName]"
  }
}

# scan_en: the new flops get a branch of their own, as the stitch builds the tree: leaf
# buffers of up to eight flops each from west to east, and one buffer above them on the
# nearest net of the tree with room. The port's own net is left alone.
set scan_master [$db findMaster sg13g2_buf_4]
set by_place [lsort -integer -index 0 [lmap inst $new_flops { list [lindex [$inst getLocation] 0] $inst }]]
set groups [expr { ([llength $by_place] + $fanout_limit - 1) / $fanout_limit }]
set trunk [odb::dbInst_create $block $scan_master "${prefix}_scan_en_buffer_1_0"]
set trunk_net [odb::dbNet_create $block "${prefix}_scan_en_tree_1_0"]
[$trunk findITerm X] connect $trunk_net
set trunk_x 0
set trunk_y 0
for { set index 0 } { $index < $groups } { incr index } {
  set first [expr { $index * [llength $by_place] / $groups }]
  set last [expr { ($index + 1) * [llength $by_place] / $groups - 1 }]
  set buffer [odb::dbInst_create $block $scan_master "${prefix}_scan_en_buffer_0_$index"]
  set net [odb::dbNet_create $block "${prefix}_scan_en_tree_0_$index"]
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $trunk_net
  set sum_x 0
  set sum_y 0
  set group [lmap entry [lrange $by_place $first $last] { lindex $entry 1 }]
  foreach inst $group {
    attach [$inst findITerm SCE] $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $group] }]
  set y [expr { $sum_y / [llength $group] }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr trunk_x $x
  incr trunk_y $y
  lappend new_cells $buffer
}
$trunk setLocation [expr { $trunk_x / $groups }] [expr { $trunk_y / $groups }]
$trunk setPlacementStatus PLACED
attach [$trunk findITerm A] [nearest_with_room [dict get $trees SCE] $trunk]
lappend new_cells $trunk
puts "Scan enable: $groups leaf buffers behind [$trunk getName] on [[[$trunk findITerm A] getNet] getName]."

# Scan: the new flops go into the neighbour's chain, behind the member nearest to them,
# in nearest-neighbour order
set chain_file [open $::env(ECO_CHAIN_IN)]
set chains [split [string trim [read $chain_file]] \n]
close $chain_file
set host -1
for { set index 0 } { $index < [llength $chains] } { incr index } {
  if { [lsearch -exact [lrange [lindex $chains $index] 4 end] [$reference getName]] >= 0 } {
    set host $index
  }
}
if { $host < 0 } {
  error "[$reference getName] is in no scan chain."
}
lassign [lindex $chains $host] - chain_id chain_clock chain_length
set members [lrange [lindex $chains $host] 4 end]

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

set best -1
for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
  set member [$block findInst [lindex $members $index]]
  set gap [tcl::mathop::+ {*}[lmap inst $new_flops { distance $inst $member }]]
  if { $best < 0 || $gap < $best_gap } {
    set best $index
    set best_gap $gap
  }
}
set previous [$block findInst [lindex $members $best]]
set next [$block findInst [lindex $members [expr { $best + 1 }]]]
set order {}
set remaining $new_flops
set last $previous
while { [llength $remaining] > 0 } {
  set nearest [lindex [lsort -integer -index 0 [lmap inst $remaining { list [distance $inst $last] $inst }]] 0 1]
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  set last $nearest
}
set scan_net [[$previous findITerm Q] getNet]
foreach inst $order {
  attach [$inst findITerm SCD] $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
attach [$next findITerm SCD] $scan_net
set members [linsert $members [expr { $best + 1 }] {*}[lmap inst $order { $inst getName }]]
lset chains $host [list chain $chain_id $chain_clock [llength $members] {*}$members]
set chain_file [open $::env(ECO_CHAIN_OUT) w]
foreach line $chains {
  puts $chain_file $line
}
close $chain_file
puts "Scan chain $chain_id: [llength $new_flops] flops behind [$previous getName], now [llength $members] long."
write_db $out_dir/2_scan.odb

# Chains on the core clock within the flow's balance
set lengths [lmap line $chains { expr { [lindex $line 2] == $chain_clock ? [lindex $line 3] : [continue] } }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if { 100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT) } {
  error "Scan chains on $chain_clock differ by more than $::env(SCAN_BALANCE_PCT)%: $lengths"
}

# Spare cells, about one per hundred placed logic cells of the released layout, in clusters
# over a grid of regions, each region's share following its logic. Each cluster has the
# gates that a metal fix most often needs and one scan flop, with every input on a tie cell.
set spare_masters $::env(ECO_SPARE_CLUSTER)
set cluster_count [expr { int(round($logic_cells * $::env(ECO_SPARE_PCT) / 100.0 / [llength $spare_masters])) }]
lassign $::env(ECO_SPARE_GRID) columns rows
set core [$block getCoreArea]
set region_width [expr { ([$core xMax] - [$core xMin]) / $columns }]
set region_height [expr { ([$core yMax] - [$core yMin]) / $rows }]
set region_cells [dict create]
foreach inst [$block getInsts] {
  if { ![is_logic $inst] || ![dict exists $released [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr { min($columns - 1, ($x - [$core xMin]) / $region_width) }]
  set row [expr { min($rows - 1, ($y - [$core yMin]) / $region_height) }]
  dict lappend region_cells "$column $row" [list $x $y]
}

# Clusters per region by largest remainder
set shares {}
set given 0
dict for {region cells} $region_cells {
  set exact [expr { double($cluster_count) * [llength $cells] / $logic_cells }]
  dict set clusters $region [expr { int($exact) }]
  incr given [expr { int($exact) }]
  lappend shares [list $region [expr { $exact - int($exact) }]]
}
foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr { $cluster_count - $given - 1 }]] {
  dict incr clusters [lindex $share 0]
}
foreach region [lsort [dict keys $region_cells]] {
  puts "Spare region $region: [llength [dict get $region_cells $region]] logic cells, [dict get $clusters $region] clusters"
}

# Inside a region the clusters sit at the middles of equal shares of its cells, from west to east
set tie_master [$db findMaster sg13g2_tielo]
set spares {}
set spare_gates {}
set cluster 0
dict for {region count} $clusters {
  if { $count == 0 } {
    continue
  }
  set cells [lsort -integer -index 0 [dict get $region_cells $region]]
  for { set part 0 } { $part < $count } { incr part } {
    set share [lrange $cells [expr { $part * [llength $cells] / $count }] [expr { ($part + 1) * [llength $cells] / $count - 1 }]]
    set x [expr { round([tcl::mathop::+ {*}[lmap cell $share { lindex $cell 0 }]] / double([llength $share])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap cell $share { lindex $cell 1 }]] / double([llength $share])) }]
    set inputs {}
    foreach master $spare_masters {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${spare_prefix}_${cluster}_$master"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      lappend new_cells $inst
      if { [$inst findITerm SCD] == "NULL" } {
        lappend spare_gates $inst
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
    }
    for { set first 0 } { $first < [llength $inputs] } { incr first $fanout_limit } {
      set tie [odb::dbInst_create $block $tie_master "${spare_prefix}_${cluster}_tie_[expr { $first / $fanout_limit }]"]
      set net [odb::dbNet_create $block "${spare_prefix}_${cluster}_low_[expr { $first / $fanout_limit }]"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr { $first + $fanout_limit - 1 }]] {
        $iterm connect $net
      }
      touch $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spares $tie
      lappend spare_gates $tie
      lappend new_cells $tie
    }
    incr cluster
  }
}
# The spare flops stay free of dont_touch, which would stop a later clock tree build.
foreach inst $spare_gates {
  set_dont_touch [get_cells [$inst getName]]
}
puts "Spares: $cluster clusters of [llength $spare_masters] cells over $columns x $rows regions, [llength $spares] cells with their tie cells, for $logic_cells logic cells."
write_db $out_dir/3_spares.odb

# Starting places of the cone gates: the mean of the cells that share their nets, a few
# rounds over, from the neighbour register's middle
set cone_gates [lmap inst $new_cells { expr { [string match "${prefix}*" [$inst getName]] ? $inst : [continue] } }]
foreach inst $cone_gates {
  $inst setLocation {*}$middle
  $inst setPlacementStatus PLACED
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $cone_gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    }
  }
}

# Placement: the released cells are locked, so only the new ones move
proc place_new_cells {} {
  foreach inst [$::block getInsts] {
    if { [dict exists $::released [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if { [dict exists $::released [$inst getName]] && [dict get $::released [$inst getName]] == "PLACED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set moved 0
  foreach inst [$::block getInsts] {
    if { [dict exists $::released_places [$inst getName]] &&
         [list {*}[$inst getLocation] [[$inst getMaster] getName]] != [dict get $::released_places [$inst getName]] } {
      puts "Moved: [$inst getName] [$inst getLocation] [[$inst getMaster] getName], released [dict get $::released_places [$inst getName]]"
      incr moved
    }
  }
  if { $moved > 0 } {
    error "$moved released cells moved."
  }
}
place_new_cells
write_db $out_dir/4_place.odb

# Wires of every net whose pins changed go; the global router then routes those nets again
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "Global route: $rerouted nets of changed pins routed again."

# Timing on the global routes. The synthesized cone gates are small, and placed where the
# released logic left room, so they are sized and buffered here at both corners. The released
# cells are locked and every released net and cell is held with dont_touch for the repair,
# which then changes only the ECO's own cells and nets.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
foreach net [$block getNets] {
  if { [dict exists $released_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
foreach object $held {
  $object setDoNotTouch 0
}
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "Repair: [expr { [llength [$block getInsts]] - $before }] cells added."

# The repair names its cells and nets by kind: they take the ECO prefix like the rest
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $released $name] && ![string match "${prefix}_*" $name] && ![string match "${spare_prefix}_*" $name] &&
       ![is_register $inst] } {
    $inst rename "${prefix}_$name"
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $released_nets $name] && ![string match "${prefix}_*" $name] && ![string match "${spare_prefix}_*" $name] &&
       [llength [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] && [is_register [$iterm getInst]] ? 1 : [continue] } }]] == 0 } {
    $net rename "${prefix}_$name"
    incr renamed
  }
}
puts "Repair: $renamed cells and nets given the prefix $prefix."
# The released fillers go back wherever no new cell took their place. The rest of the gaps
# are filled after routing.
set taken [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend dropped $name
  }
}
global_connect
puts "Fillers: $restored of [llength $fillers] put back, [llength $dropped] gave way to new cells."

# Spare list for the integration notes, in microns
set spare_file [open $::env(ECO_SPARE_LIST) w]
puts $spare_file "# name master x_um y_um"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $spare_file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $spare_file

# Every cell removed, for the frozen layout's exceptions, and the nets routed again
set removed_file [open $::env(ECO_REMOVED_LIST) w]
foreach name [concat $removed_ties $swept] {
  puts $removed_file "$name logic"
}
foreach name $dropped {
  puts $removed_file "$name filler"
}
close $removed_file
foreach net [$block getNets] {
  if { ![dict exists $released_nets [$net getName]] } {
    dict set touched [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set net_file [open $::env(ECO_NET_LIST) w]
puts $net_file [join [lsort [dict keys $touched]] \n]
close $net_file
write_db $out_dir/5_grt.odb
