# The router's own commands that the ECO 2 scripts use, behind tool-neutral procedures

proc route_net_layers { layers nets } {
  set_net_routing -layers $layers $nets
}

proc route_untimed { args } {
  detailed_route -no_timing {*}$args
}

proc route_check { report } {
  detailed_route -check_only -output_drc $report
}

proc wiring_fault_count {} {
  return [check_wiring -verbose]
}
