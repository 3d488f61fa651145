# Detailed routing

source flow/common.tcl
load_stage $flow_dir/6_1_global_route.odb flow/sbm_func.sdc 1
if {![grt::have_routes]} {
    error "the global routing stage saved no routes"
}

# Fill the rows
# Fill goes in before routing, since decap cells placed after it can break
# the spacing to wires on M1.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Route on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $flow_dir/reports/6_2_route_drc.rpt -output_maze $flow_dir/6_2_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $flow_dir/reports/6_2_antennas.rpt
if {![design_is_routed]} {
    error "the detailed router left unrouted nets"
}

# Save
# The database is written before any extraction, which would drop the
# router's patches.
save_stage 6_2_route
