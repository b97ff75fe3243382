# Antenna repair on the global routes, with a margin below the technology's ratios

log_cmd repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
