# Metal fill on a copy of the routed layout, for the fill study

if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  if { [llength [$block getFills]] != 0 } {
    error "the routed layout already holds [llength [$block getFills]] fill shapes"
  }

  # One call per rectangle of the L. Left to itself the fill takes the core's
  # bounding box, which covers the notch as well.
  foreach area $::env(FILL_AREAS) {
    density_fill -rules $::env(FILL_RULES) -area $area
  }
  set fills [$block getFills]
  if { [llength $fills] == 0 } {
    error "no fill shape was inserted"
  }

  # Shapes and area per layer
  foreach fill $fills {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr count $layer
    dict incr area $layer [expr {[$rect dx] * [$rect dy]}]
  }
  set dbu [$block getDefUnits]
  dict for {layer shapes} $count {
    puts [format "fill %-10s %7d shapes %12.1f um2" $layer $shapes \
      [expr {double([dict get $area $layer]) / $dbu / $dbu}]]
  }
  write_def $::env(FILLED_DEF)

  # The extractor does not read the FILLS section, so a second copy carries
  # the same shapes as a grounded special net, which it takes as neighbours
  # held at ground (the pessimistic end of floating fill).
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    odb::dbFill_destroy $fill
  }
  puts "fill net FILL [llength [$wire getWires]] shapes"
  write_def $::env(FILL_NET_DEF)
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
