# Router memory probe on the placement: global route, then iteration 0 of detailed routing
source flow/common.tcl
load_stage $::env(PROBE_DB) flow/sbm_func.sdc 0
route_globally probe_congestion.rpt
set args {}
if {[info exists ::env(PROBE_LAYERS)]} { set args [list -bottom_routing_layer M2 -top_routing_layer M7] }
detailed_route -droute_end_iter 1 -verbose 1 {*}$args
