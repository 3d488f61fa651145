# Router memory probe: the flow's detailed routing command, iteration 0 only
source flow/common.tcl
load_stage $::env(PROBE_DB) flow/sbm_func.sdc 1
set_routing_layers -signal M2-M7 -clock M4-M7
set args {}
if {[info exists ::env(PROBE_OUTPUTS)]} {
    lappend args -output_drc $::env(PROBE_OUTPUTS)/drc.rpt -output_maze $::env(PROBE_OUTPUTS)/maze.log -drc_report_iter_step 1
}
if {[info exists ::env(PROBE_LAYERS)]} { lappend args -bottom_routing_layer M2 -top_routing_layer M7 }
detailed_route -droute_end_iter 1 -verbose 1 {*}$args
