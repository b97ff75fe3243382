# Power grid: Metal1 rails, TopMetal1 and TopMetal2 straps over the L, Metal5 over the SRAMs

source $::env(FLOORPLAN_PLAN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The strap pitch and offset put a VDD and VSS pair under every supply tap;
# the offset counts from the core's edge to the centre of the first VDD strap.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_stripe -grid core_grid -layer $layer -width $::plan_strap_width \
    -spacing $::plan_strap_spacing -pitch $::plan_strap_pitch($layer) \
    -offset $::plan_strap_offset($layer) -starts_with POWER
}

# West edge pair. The west taps' stubs end on it, so their current spreads along the edge
# into every TopMetal2 strap instead of running 60 um down one stub to the first pair.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::plan_strap_width \
  -spacing $::plan_strap_spacing -pitch $::plan_strap_pitch(TopMetal1) \
  -offset $::plan_edge_strap_offset -number_of_straps 1 -starts_with POWER

# Via stacks of ten columns from the rails leave most Metal2 to Metal5 tracks under the
# straps free. Four columns doubled the drop next to the clock gates before the tree is
# built, and twelve left global routing one Metal2 track short beside bank 3.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid. The macros' supply pins run upright on Metal4, so Metal5 crosses them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" && $master ni $sram_masters } {
    lappend sram_masters $master
  }
}
define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.6 -spacing 8.4 -pitch 20 -offset 5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
