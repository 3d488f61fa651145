# Clock trees

source flow/common.tcl
load_stage $flow_dir/4_place.odb flow/sbm_func.sdc
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own that runs well ahead
# of the registers. The SRAMs get a measured early branch instead, below.
set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Build both trees
# Clock wires are estimated on M5. Leaf clusters of at most 12 sinks within
# 30 um keep the routed leaf wires short: with 16 sinks within 40 um, run 12
# reached 65 ps of clock slew at TT at 7 pins after routing, against the
# specification's 60 ps, while placement estimates stayed under 55 ps. The
# smaller clusters add about 350 leaf buffers and leave the registers'
# arrival spread as it was (74.6 and 75.9 ps at SS on run 12's placement).
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Move the registers that the tree builder left on branch nets to leaf nets
# A branch net spans its whole branch, and such registers broke the clock
# slew limit at TT in run 14 (93.3 ps at 3 pins). Run 16 moved them in the
# cell ECO after routing, where the hold repair still read the changed leaf
# nets' routed parasitics from before the moves and FF hold came out -8.0 ps
# once the block was extracted. Here, before any repair, the later stages
# estimate, route and extract the moved nets like any other.
source flow/eco_clock.tcl
eco_clock::move_branch_sinks 3

# Split the leaf nets whose registers span over twice the clustering diameter
# The tree builder's leaves below clock gates, and some leaves along the
# slice columns, reach 90 um. In a rebuild of commit b8d514f to detailed
# routing, the two leaves with the worst clock slew at TT were of this kind:
# clknet_4_15__leaf_u_temporal/stream_clk at 65.9 ps against the
# specification's 60 ps (its buffer 35 to 60 um from eight of its nine
# registers) and clknet_leaf_18_u_linebuf/issue_clk at 55.3 ps. Every leaf
# whose pins span 60 um or less stayed at 41.3 ps or under, and placement
# estimates read every register pin under 40 ps.
eco_clock::split_long_leaves 60
detailed_placement
global_connect
save_stage 5_1_tree

