# Extract a routed stage's parasitics
#
# STAGE names the database in the flow folder; its SPEF is written beside
# it. The session ends after extraction, which changes the loaded database.

source flow/common.tcl
set stage $::env(STAGE)
load_stage $flow_dir/$stage.odb flow/sbm_func.sdc 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
read_spef -corner slow $flow_dir/$stage.spef
read_spef -corner fast $flow_dir/$stage.spef
report_stage ${stage}_extracted
