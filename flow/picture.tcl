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
