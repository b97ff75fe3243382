# Abstract of the routed block: pins with their antenna figures, for the block LEF

if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
