# Detailed routing

source flow/common.tcl
load_stage $flow_dir/6_1_global_route.odb flow/sbm_func.sdc 1
if {![grt::have_routes]} {
    error "the global routing stage saved no routes"
}

# Fill the rows
# Fill goes in before routing, since decap cells placed after it can break
# the spacing to wires on M1. Each threshold voltage's implant needs fill
# cells of its own.
set fill_masters {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route on M2 to M7, clock nets on M4 to M7 as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
# At about 160,000 cells each of the router's first iterations takes 40 to
# 50 minutes on this machine, so the stage stops after ROUTE_END_ITER of
# them (5 unless given) and the markers left are counted in its report and
# by sign-off's DRC.
set end_iter 5
if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $flow_dir/reports/6_2_route_drc.rpt -output_maze $flow_dir/6_2_maze.log \
    -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1
check_antennas -report_file $flow_dir/reports/6_2_antennas.rpt
if {![design_is_routed]} {
    error "the detailed router left unrouted nets"
}

# Save
# The database is written before any extraction, which would drop the
# router's patches.
save_stage 6_2_route
