# Metal-only route of ECO 2 in a scratch session. Every wire of the start is fixed. The new and
# stripped nets are routed on the changed masks only. A tapped net keeps its fixed wiring and
# gains a branch to its new pin, held below Metal5.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_PREPARED_DEF)
source $::env(ROUTER_EXTRAS)
set_thread_count $::env(ECO2_THREADS)
set_routing_layers -signal Metal2-Metal5

source $::env(ECO2_NETLIST)
route_net_layers $::env(ECO2_ROUTE_LAYERS) [get_nets $::env(ECO2_ROUTED_NETS)]
route_net_layers $::env(ECO2_TAP_LAYERS) [get_nets $::env(ECO2_TAPPED_NETS)]

# A global route without an incremental session leaves the tapped nets' fixed wires whole: the
# incremental update took parts of them off and the router then rewired them.
global_route -critical_nets_percentage 0
route_untimed -droute_end_iter 30 -output_drc $::env(ECO2_OUT_DIR)/route_drc.rpt
puts "Wiring faults: [wiring_fault_count]"
write_def $::env(ECO2_OUT_DIR)/2_routed.def
