# Liberty view of the routed block at one corner

if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_DEF)
  read_spef $::env(SPEF_IN)

  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name "$::env(DESIGN)_$::env(CORNER)" -cell_name $::env(DESIGN) \
    $::env(MODEL_OUT)
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
