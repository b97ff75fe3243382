# Every flop becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and so on)

# Swapped ahead of the grid, whose global connections then reach the new cells
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![regexp {^sg13g2_df} $name] } {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if { $twin == "NULL" } {
    error "Flop [$inst getName] ($name) has no scan twin."
  }

  set old_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${old_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      set pin [[$iterm getMTerm] getName]
      set scan_pin [$scan_inst findITerm $pin]
      if { $scan_pin == "NULL" } {
        error "Scan twin [$twin getName] lacks pin $pin of [$inst getName]."
      }
      $scan_pin connect $net
    }
  }
  # Chains are stitched after the first placement; until then each flop holds its own output.
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [[$scan_inst findITerm Q] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "${old_name}_q"]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCD] connect $output

  odb::dbInst_destroy $inst
  $scan_inst rename $old_name
  incr swapped
}
puts "Scan swap: $swapped flops replaced by their scan twins."
