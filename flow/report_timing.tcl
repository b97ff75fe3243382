# Parasitics and slack of the routed layout at one corner

if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_DEF)

  # Extracted wires, capacitance scaled to the corner's RC, or those of an earlier session
  if { [info exists ::env(SPEF_IN)] } {
    read_spef $::env(SPEF_IN)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $::env(CAP_FACTOR) -gndc_factor $::env(CAP_FACTOR)
    write_spef $::env(SPEF_OUT)
    read_spef $::env(SPEF_OUT)
  }

  # Port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]

  set report $::env(TIMING_REPORT)
  sta::redirect_file_begin $report
  puts "Corner $::env(CORNER), $::env(MODE)"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "setup violations [sta::endpoint_violation_count max]"
  puts "hold violations [sta::endpoint_violation_count min]"
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  puts ""
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
  sta::redirect_file_end
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
