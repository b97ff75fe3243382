# Netlist edits of ECO 3 on spare cluster 5: instance, pin and the net that it joins. A net that
# does not exist yet is created.

# The bridge's start is nand2(nor3(request, done, ack_seen), reg_req). The and2 puts the register
# side's reset between the nor3 and the nand2, so start is low through that reset. It taps the
# reset buffer that also drives the request and done flops' resets, so the gate input falls
# before either flop's output does.
set eco3_connections {
  spare_5_sg13g2_and2_1 A _02420_
  spare_5_sg13g2_and2_1 B net9898
  spare_5_sg13g2_and2_1 X eco3_start_allowed
  _31851_               A eco3_start_allowed
}

proc eco3_escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

set block [ord::get_db_block]
set eco3_touched {}
foreach {inst_name pin_name net_name} $eco3_connections {
  set inst [$block findInst [eco3_escaped $inst_name]]
  if { $inst eq "NULL" } {
    error "ECO 3: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "ECO 3: no pin $inst_name/$pin_name"
  }
  set net [$block findNet [eco3_escaped $net_name]]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [eco3_escaped $net_name]]
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend eco3_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend eco3_touched [$net getName]
}
set eco3_touched [lsort -unique $eco3_touched]
puts "ECO 3 edits: [expr { [llength $eco3_connections] / 3 }] pins, [llength $eco3_touched] nets"
