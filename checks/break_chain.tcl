# Damaged copy of a layout for the scan check's own test: one flop of a chain
# is bypassed, so the chain is one flop shorter than the stitch recorded.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set chain_file [open $::env(CHECK_CHAIN_FILE)]
set flops {}
while { [gets $chain_file line] >= 0 } {
  if { [lindex $line 0] == "chain" && [lindex $line 1] == $::env(BREAK_CHAIN) } {
    set flops [lrange $line 4 end]
  }
}
close $chain_file
set position $::env(BREAK_POSITION)
if { [llength $flops] < $position + 2 } {
  error "Chain $::env(BREAK_CHAIN) has no flop after position $position."
}

set skipped [$block findInst [lindex $flops $position]]
set next [$block findInst [lindex $flops [expr { $position + 1 }]]]
if { $skipped == "NULL" || $next == "NULL" } {
  error "Flops of chain $::env(BREAK_CHAIN) at position $position are not in the layout."
}
set scan_data [$next findITerm SCD]
$scan_data disconnect
$scan_data connect [[$skipped findITerm SCD] getNet]
puts "Chain $::env(BREAK_CHAIN): [$skipped getName] bypassed, [$next getName] takes its scan input."

write_def $::env(BROKEN_DEF)
