# Damage to a copy of the placed design, for the placed checks' own test

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Directory macro onto the edge queue, one database unit off the grid
set directory [$block findInst u_directory.u_macro]
set queue [$block findInst u_edgebuf_0.u_macro]
lassign [$queue getLocation] x y
$directory setPlacementStatus PLACED
$directory setLocation [expr { $x + 1 }] $y
$directory setPlacementStatus FIRM

# Bank 2 cut off from VDD
set bank [$block findInst {g_lane\[2\].u_bank.u_macro}]
set box [$bank getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] && [$shape xMax] <= [$box xMax] + 10000 } {
      if { [$shape isVia] || [[$shape getTechLayer] getName] in {Metal4 Metal5} } {
        odb::dbSBox_destroy $shape
      }
    }
  }
}

# A flop without a clock, so that its data pin is an unconstrained endpoint
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] damaged_flop]
[$flop findITerm D] connect [[$queue findITerm {A_DOUT[0]}] getNet]
[$flop findITerm RESET_B] connect [[$queue findITerm {A_DOUT[1]}] getNet]
$flop setLocation [expr { $x - 40000 }] [expr { $y - 75600 }]
$flop setPlacementStatus PLACED

write_db $::env(RESULTS_DIR)/3_place.odb
