# Global placement

source flow/common.tcl
source flow/scan.tcl
load_stage $flow_dir/3_pdn.odb flow/sbm_func.sdc

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08
global_connect

# Place the bit slices
source flow/slices.tcl

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so the test inputs
# get their buffers one by one.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Place globally
# The cells take 43% of the area that the macros leave. A target density
# of 0.60 packed them into the middle and left the west edge and the
# south-east empty in run 12, so the target is 0.50 to spread them over
# most of the core.
global_placement -density 0.50 -routability_driven

# Give each constant input a tie cell of its own beside it
# Synthesis leaves one tie cell a module, which drives up to some 200 pins
# across the die, and repair does not buffer constant nets.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Stitch the scan chains and buffer the scan enable by location
scan_stitch
scan_enable_tree

# Place the spare cell groups
# They come after the scan stitch, so that no spare flop joins a chain.
source flow/spares.tcl

# Legalize and check the placed block before repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_constraints
report_stage 4_1_global
save_stage 4_1_global
