# Global routing

source flow/common.tcl
load_stage $flow_dir/6_0_hold.odb flow/sbm_func.sdc 1

# Route again after the hold repair of the previous stage
route_globally $flow_dir/reports/6_1_congestion.rpt

# Repair slew and setup on the routed estimates
# Hold was repaired in the previous stage on the same estimates. Slew is
# repaired with a 10% margin and setup with 15 ps, since run 10 lost both
# from these estimates to extraction (336 pins over the slew limit at SS,
# setup from +1.9 ps to -40.8 ps).
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 30 -max_iterations 100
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
