# Picture of a placed or routed DEF, drawn offscreen

# The offscreen window stays open after an error, so every error ends the run.
if { [catch {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Short macro names at their centres (bank 0, linebuf 1, ...), or the tool's own names
  if { $::env(PICTURE_LABELS) == "macros" } {
    gui::set_display_controls "Misc/Labels" visible true
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] getType] != "BLOCK" } {
        continue
      }
      set name [string map {\\ {} .u_macro {} u_ {} _ { }} [$inst getName]]
      regsub {^g lane\[(\d+)\]\.bank$} $name {bank \1} name
      set box [$inst getBBox]
      gui::add_label [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] $name center white 14
    }
  } else {
    gui::set_display_controls "Misc/Instances/Names" visible true
  }

  # Spare clusters (spare_<n>_*) as a dot each, and the centre of the ECO's own cells
  if { [info exists ::env(PICTURE_ECO_PREFIX)] && $::env(PICTURE_ECO_PREFIX) != "" } {
    array set spare_x {}
    array set spare_y {}
    array set spare_count {}
    set eco_x 0
    set eco_y 0
    set eco_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      if { [regexp {^spare_(\d+)_} [$inst getName] -> cluster] } {
        if { ![info exists spare_count($cluster)] } {
          set spare_x($cluster) 0
          set spare_y($cluster) 0
          set spare_count($cluster) 0
        }
        set spare_x($cluster) [expr { $spare_x($cluster) + $x }]
        set spare_y($cluster) [expr { $spare_y($cluster) + $y }]
        incr spare_count($cluster)
      } elseif { [string match "$::env(PICTURE_ECO_PREFIX)*" [$inst getName]] } {
        set eco_x [expr { $eco_x + $x }]
        set eco_y [expr { $eco_y + $y }]
        incr eco_count
      }
    }
    if { $eco_count == 0 || [array size spare_count] == 0 } {
      error "no cell named $::env(PICTURE_ECO_PREFIX)* or spare_*"
    }
    foreach cluster [array names spare_count] {
      gui::add_label [ord::dbu_to_microns [expr { round($spare_x($cluster) / $spare_count($cluster)) }]] \
        [ord::dbu_to_microns [expr { round($spare_y($cluster) / $spare_count($cluster)) }]] "\u25cf" center cyan 12
    }
    gui::add_label [ord::dbu_to_microns [expr { round($eco_x / $eco_count) }]] \
      [ord::dbu_to_microns [expr { round($eco_y / $eco_count) }]] "ECO 1" center yellow 16
  }

  # Offscreen, the image is only drawn for an area given in full.
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
  }]
  file delete $::env(LAYOUT_PICTURE)
  save_image -area $area -width 1000 $::env(LAYOUT_PICTURE)
  if { ![file exists $::env(LAYOUT_PICTURE)] } {
    error "no picture written to $::env(LAYOUT_PICTURE)"
  }
} message] } {
  puts "Error: $message"
  exit 1
}
exit
