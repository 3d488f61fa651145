# Placement repair

source flow/common.tcl
load_stage $flow_dir/4_1_global.odb flow/sbm_func.sdc

# Repair slew, capacitance and fanout at both corners
# The test inputs are freed for this repair alone, because their case
# analysis would hide the scan enable tree and the reset bypass from it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at both corners
# Setup repair works on the worst fifth of the failing endpoints with a
# bounded number of iterations, so that the stage keeps its run time while
# paths that only the RTL can fix remain.
repair_timing -setup -setup_margin 20 -repair_tns 20 -max_iterations 100

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
check_constraints
report_stage 4_place
save_stage 4_place
