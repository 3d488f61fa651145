# Global routing

source flow/common.tcl
load_stage $flow_dir/5_cts.odb flow/sbm_func.sdc 1

# Route on M2 to M7
# M1 carries the cell pins and rails only. Each layer keeps a quarter of its
# tracks for the detailed router, and M2 half, since M2 also takes the pin
# access next to the cells: with a quarter, the first detailed route left
# most of its 43,482 markers on M2.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/6_1_congestion.rpt -verbose

# Repair slew and setup on the routed estimates
# Hold is repaired in the clock tree stage on placement estimates. Hold
# repair here routes every new buffer again and had not finished after
# 30 minutes at this size, so the hold misses that routing adds are left to
# the routed-database ECO.
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 30 -max_iterations 100
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/6_1_congestion_after_repair.rpt

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

# Check and report
check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_constraints
report_stage 6_1_global_route
save_stage 6_1_global_route
