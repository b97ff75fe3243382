# Fill again where the route took it out, on the changed masks and by the release's rules, then
# the checks of the spliced layout and its databases

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_SPLICED_DEF)
source $::env(ROUTER_EXTRAS)
set_thread_count $::env(ECO2_THREADS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set before [llength [$block getFills]]
density_fill -rules $::env(ECO2_FILL_RULES) -area $::env(ECO2_FILL_WINDOW)

# No fill beside the quiet nets, as in the fill of release 1.3
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set margin [expr { round($::env(FILL_QUIET_SPACE) * $dbu) }]
set keepouts {}
foreach name $::env(FILL_QUIET_NETS) {
  set net [$block findNet $name]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set box [$shape getBox]
    set level [lsearch $routing_layers [[$shape getTechLayer] getName]]
    foreach layer [lrange $routing_layers [expr { max(0, $level - 1) }] [expr { $level + 1 }]] {
      dict lappend keepouts $layer [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
}
lassign $::env(ECO2_FILL_WINDOW) wx0 wy0 wx1 wy1
set window [lmap value [list $wx0 $wy0 $wx1 $wy1] { expr { round($value * $dbu) } }]
set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $keepouts $layer] } {
    continue
  }
  set rect [$fill getRect]
  if { [$rect xMin] >= [lindex $window 2] || [$rect xMax] <= [lindex $window 0] ||
       [$rect yMin] >= [lindex $window 3] || [$rect yMax] <= [lindex $window 1] } {
    continue
  }
  foreach box [dict get $keepouts $layer] {
    lassign $box x0 y0 x1 y1
    if { [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0 } {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
set fills [$block getFills]
puts "Refill: [expr { [llength $fills] - $before + $removed }] shapes added, $removed beside quiet nets removed"
puts "Fill shapes: [llength $fills]"

# The route's own check and the wiring check. Only the notch ports' markers of the release
# may stay.
route_check $::env(ECO2_OUT_DIR)/check_drc.rpt
set markers [llength [regexp -all -inline {violation type} [read [open $::env(ECO2_OUT_DIR)/check_drc.rpt]]]]
set faults [wiring_fault_count]
puts "Route check: $markers markers, $faults wiring faults"
if { $markers > $::env(ECO2_RELEASE_MARKERS) || $faults != 0 } {
  error "the ECO layout has markers or wiring faults beyond those of the release"
}
write_db $::env(ECO2_OUT_DIR)/4_refilled.odb
write_def $::env(ECO2_OUT_DIR)/4_refilled.def

# The extractor reads no fill, so a copy carries the same shapes as a grounded net
set net [odb::dbNet_create $block FILL]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  odb::dbFill_destroy $fill
}
write_def $::env(ECO2_FILL_NET_DEF)
