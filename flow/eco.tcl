# Timing and slew ECO on the routed block, by threshold-voltage swaps
#
# Slew, setup and hold are repaired on the routed block's extracted
# parasitics at the slow, typical and fast corners, by swapping cells
# between their R, L and SL forms (flow/vt_eco.tcl), which share outline
# and pins: no cell moves and no wire changes, so the block stays routed
# and needs no second pass of the detailed router. That pass is what an
# ECO with new buffers would need, and on this block it reruns the router
# over the whole die (on run 10's block: 25 minutes of pin access, then
# more than 50 minutes of the first iteration at 44 GB before it was
# stopped), about as long as the routing stage itself.
#
# What swaps cannot mend stays in the reports: hold that needs more delay
# than a slower flavour gives, slew that a faster driver does not cure,
# and the reset pins' hold in scan mode.

source flow/common.tcl
source flow/vt_eco.tcl

# Read Liberty at the slow, typical and fast corners
# Sign-off times the block at all three; the flow's other stages read two.
proc read_libraries {} {
    global library_dir flavours macro_masters
    suppress_message STA 1212
    define_corners slow typical fast
    set ::flow_corners {slow typical fast}
    foreach {corner tag} {slow SS typical TT fast FF} {
        foreach flavour $flavours {
            set vt ${flavour}VT
            read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $library_dir/$master.lib
        }
    }
}

load_stage $flow_dir/6_2_route.odb flow/sbm_func.sdc 1 $flow_dir/6_2_route.spef

proc report_corners {name} {
    foreach corner {slow typical fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts "$name: [llength [vt_eco::slew_violators]] pins over their slew limit"
}

# Scan-mode hold on the reset pins
source flow/scan_reset.tcl

# Before
report_corners 6_3_eco_before
unset_case_analysis [get_ports scan_en]
scan_reset_hold 1
report_scan_reset_hold
scan_reset_hold 0
set_case_analysis 0 [get_ports scan_en]

# SRAM clock leads, then slew, setup and hold
# Each SRAM's branch takes the flavour that keeps its lead at least 36 ps
# at FF and at most 150 ps at SS, nearest 90 ps at SS, where the lead at FF
# is about half as large.
# Hold is repaired with the scan enable free, as in the flow's other hold
# repairs, so that shift paths are held too; setup in functional mode.
# Each swap keeps the other check through its cell at 2 ps (3 ps for
# setup) or at what it had, whichever is lower.
vt_eco::tune_sram_branches 90.0 {0.0 150.0} 36.0
report_corners 6_3_eco_sram_leads
unset_case_analysis [get_ports {scan_en test_mode}]
vt_eco::repair_slew 2
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners 6_3_eco_slew
vt_eco::repair_setup 3 2
report_corners 6_3_eco_setup
unset_case_analysis [get_ports {scan_en test_mode}]
vt_eco::repair_hold 2 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners 6_3_eco_hold

# The reset pins' scan-mode hold after the swaps
# Their misses (about 50 ps on run 11) need delay cells, which swaps
# cannot give, so they are reported here and left to sign-off.
unset_case_analysis [get_ports scan_en]
scan_reset_hold 1
report_scan_reset_hold
scan_reset_hold 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: $vt_eco::swaps threshold-voltage swaps kept, $vt_eco::rejected tried and undone"
file mkdir $flow_dir/reports
vt_eco::write_log $flow_dir/reports/6_3_eco_swaps.log

# After
report_corners 6_3_eco_after
report_stage 6_3_eco
save_stage 6_3_eco
