# Netlist edits of ECO 2 on spare clusters 5 and 6: instance, pin and the net that it joins. A net that
# does not exist yet is created.

set eco2_connections {
  spare_6_sg13g2_sdfrbpq_1 CLK     clknet_leaf_54_clk
  spare_6_sg13g2_sdfrbpq_1 RESET_B net10130
  spare_6_sg13g2_sdfrbpq_1 SCE     eco1_scan_en_tree_0_3
  spare_6_sg13g2_sdfrbpq_1 SCD     {u_regs.point_count[11]}
  spare_6_sg13g2_sdfrbpq_1 D       eco2_noseg_next
  spare_6_sg13g2_sdfrbpq_1 Q       eco2_noseg
  {u_regs.point_count[10]$_DFFE_PP0P_} SCD eco2_noseg

  spare_6_sg13g2_and2_1    A       eco2_noseg
  spare_6_sg13g2_and2_1    B       eco2_clear_n
  spare_6_sg13g2_and2_1    X       eco2_noseg_held
  spare_6_sg13g2_or2_1     A       eco2_noseg_held
  spare_6_sg13g2_or2_1     B       {u_regs.event_seen[4]}
  spare_6_sg13g2_or2_1     X       eco2_noseg_next
  spare_6_sg13g2_buf_1     A       eco2_noseg
  spare_6_sg13g2_buf_1     X       eco2_noseg_read

  spare_5_sg13g2_nand2_1   A       _01587_
  spare_5_sg13g2_nand2_1   B       {u_bridge.hold_wdata[4]}
  spare_5_sg13g2_nand2_1   Y       eco2_clear_n

  spare_5_sg13g2_mux2_1    A0      eco1_01138
  spare_5_sg13g2_mux2_1    A1      eco2_noseg_read
  spare_5_sg13g2_mux2_1    S       eco1_01032
  spare_5_sg13g2_mux2_1    X       eco2_read_data4
  eco1_30690               C       eco2_read_data4

  spare_5_sg13g2_inv_1     A       eco1_01048
  spare_5_sg13g2_inv_1     Y       eco2_id_term_n
  spare_5_sg13g2_nor2_1    A       eco2_id_term_n
  spare_5_sg13g2_nor2_1    B       eco1_01080
  spare_5_sg13g2_nor2_1    Y       eco2_id_bit0
  eco1_30608               B       eco2_id_bit0
}

# The database keeps the DEF's escaped brackets
proc eco2_escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

set block [ord::get_db_block]
set eco2_touched {}
foreach {inst_name pin_name net_name} $eco2_connections {
  set inst [$block findInst [eco2_escaped $inst_name]]
  if { $inst eq "NULL" } {
    error "ECO 2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "ECO 2: no pin $inst_name/$pin_name"
  }
  set net [$block findNet [eco2_escaped $net_name]]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [eco2_escaped $net_name]]
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend eco2_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend eco2_touched [$net getName]
}
set eco2_touched [lsort -unique $eco2_touched]
puts "ECO 2 edits: [expr { [llength $eco2_connections] / 3 }] pins, [llength $eco2_touched] nets"
