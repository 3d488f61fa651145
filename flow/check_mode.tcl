# Mode constraints on the placed block

source flow/common.tcl
load_stage $flow_dir/4_place.odb $::env(SDC)
estimate_parasitics -placement
check_constraints
report_stage [file rootname [file tail $::env(SDC)]]_4_place
