# Cell ECO on the routed block

source flow/common.tcl
source flow/vt_eco.tcl
source flow/eco_cells.tcl
source flow/eco_clock.tcl

# Read Liberty at the slow, typical and fast corners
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

# Read the block and its extracted parasitics
# The first pass takes the block after the threshold-voltage swaps, which
# changed no wire, so the routed stage's extraction stands for it. The
# second pass takes the first pass's block and extraction. Placement
# estimates go underneath, so that the nets that the ECO changes fall back
# to them until they are extracted again.
set eco_stage $::env(ECO_STAGE)
set eco_input $::env(ECO_INPUT)
set eco_spef $::env(ECO_SPEF)
load_stage $flow_dir/$eco_input.odb flow/sbm_func.sdc 1 $flow_dir/$eco_spef
source flow/scan_reset.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# Report timing at each corner, hold also with the scan enable free, the
# reset pins' hold in scan mode, and the pins over their slew limit
proc report_corners {name} {
    foreach corner {slow typical fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        unset_case_analysis [get_ports {scan_en test_mode}]
        set free_hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %.1f ps with the scan enable free" \
            $name $corner $setup $total $hold $free_hold]
    }
    unset_case_analysis [get_ports scan_en]
    scan_reset_hold 1
    set path [scan_reset_worst]
    puts [format "%s: reset pins' hold in scan mode %.1f ps at %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    scan_reset_hold 0
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "$name: [llength [vt_eco::slew_violators]] pins over their slew limit"
}

# List the hold endpoints under a margin with the scan enable free, worst first
proc hold_endpoints {margin} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set result {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        lappend result [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $result
}

# Report the block, and write its wires for the comparison after the ECO
report_corners ${eco_stage}_before
write_def $flow_dir/${eco_stage}_before.def
eco_cells::start

# Move the registers that hang on branch nets of the clock tree to leaf nets
set moved_sinks [eco_clock::move_branch_sinks 3]

# Estimate the nets again after the moves
# The moves went through the database, whose callbacks leave the
# estimator's parasitics marked invalid, and repair_timing and insert_buffer
# then stop with EST-0104 (inconsistent parasitics state), as the first
# trial on run 14's block did. Every net is estimated again and the routed
# parasitics are read over the estimates. The nets whose pins moved keep
# their parasitics from before the move, in which a moved pin has no wire,
# until the block is extracted after the ECO, whose report gives their real
# figures.
# The clock tree stage now makes these moves before routing (run 16 showed
# why), so none is expected here.
if {[llength $moved_sinks]} {
    estimate_parasitics -placement
    foreach corner {slow typical fast} {
        read_spef -corner $corner $flow_dir/$eco_spef
    }
    report_corners ${eco_stage}_clock_sinks
}

# Split the wide nets over the slew limit
# Each net's loads go in groups of at most 32 behind a BUFx16f of their
# own, which sits at its group's centre.
set group_size 32
set index 0
foreach entry [eco_cells::wide_slew_nets $group_size] {
    lassign $entry net_name count
    set loads [llength [get_pins -of_objects [get_nets [eco_cells::exact $net_name]] -filter "direction == input"]]
    puts "eco_insert: $net_name has $count pins over the slew limit among $loads loads"
    eco_cells::split_loads $net_name [expr {($loads + $group_size - 1) / $group_size}] BUFx16f_ASAP7_75t_SL eco_slew_$index
    incr index
}

# Repair hold with the scan enable free
# Sign-off's target is 5 ps of hold at FF. On release 1.2's block this
# timer read the 20 worst register paths within 0.01 ps of sign-off, and
# the ECO's own estimates of the nets it adds came within 0.03 ps of their
# extraction. Its input port paths read 0.18 ps better than sign-off's,
# since the budgets' reference register is the one nearest the mean at
# every corner loaded, and sign-off's the one nearest at FF alone.
# What it cannot foresee is the window route moving the wires of nets
# beside the ones it routes: in release 1.2, cmd_data[2] lost 2.3 fF of
# coupling when its neighbour cmd_data[3] got a hold buffer, and its hold
# fell by 3.0 ps. The second pass repairs such endpoints on the first
# pass's extraction. Both passes take every endpoint under the margin, up
# to a cap that keeps the window route within the machine's memory: run
# 21's first pass took 194 endpoints and routed 387 nets at 32.8 GB, and
# run 22's took 299 and was stopped by the kernel at 41.3 GB while routing
# 635 nets. The second pass takes what the first left.
set hold_margin 5.5
set endpoint_cap 200
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set endpoints [hold_endpoints $hold_margin]
puts "eco_insert: [llength $endpoints] hold endpoints under $hold_margin ps with the scan enable free"
if {[llength $endpoints] > $endpoint_cap} {
    set hold_margin [expr {max(0.0, [lindex $endpoints $endpoint_cap 1])}]
    set endpoints [hold_endpoints $hold_margin]
    puts "eco_insert: hold margin lowered to $hold_margin ps, [llength $endpoints] endpoints under it"
}
foreach entry [lrange $endpoints 0 19] {
    puts [format "eco_insert:   %s %.1f ps" {*}$entry]
}
if {[llength $endpoints]} {
    # A repair that runs out of buffers leaves its endpoints to the delay
    # cells below; one that cannot time the block stops the stage.
    if {[catch {eco_cells::repair_hold $hold_margin 0.4} message]} {
        puts "eco_insert: hold repair stopped: $message"
        if {[string match *EST-* $message]} {
            error "eco_insert: hold repair could not time the block: $message"
        }
    }
}

# Repair the reset pins' hold in scan mode
unset_case_analysis [get_ports scan_en]
scan_reset_hold 1
set path [scan_reset_worst]
if {[get_property $path slack] < $hold_margin} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 0.1 -verbose} message]} {
        puts "eco_insert: scan-mode hold repair stopped: $message"
    }
}
scan_reset_hold 0
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Put a delay cell in front of each endpoint that repair left under zero
# repair_timing can leave a few endpoints behind (RSZ-0064), such as a
# shift path with no cell between two flops. At most 20 are taken, so that
# a repair that ran out of buffers is not finished cell by cell.
set left [lsearch -all -inline -glob [hold_endpoints 0.0] */*]
puts "eco_insert: [llength $left] hold endpoints under zero after repair"
set index 0
foreach entry [lrange $left 0 19] {
    lassign $entry pin_name slack
    eco_cells::delay_pin $pin_name BUFx2_ASAP7_75t_R eco_hold_$index
    incr index
}
report_corners ${eco_stage}_edited

# Place the new cells and route the touched nets globally
# A pass that changed nothing saves the block as it came.
eco_cells::legalize
eco_cells::route_globally $report_dir
if {[llength $eco_cells::touched]} {

    # Route the touched nets in detail
    set threads 4
    if {[info exists ::env(FLOW_THREADS)]} {
        set threads $::env(FLOW_THREADS)
    }
    eco_cells::route_in_detail $report_dir $threads
} else {
    puts "eco_insert: no net was touched, so nothing is routed"
}
check_antennas -report_file $report_dir/${eco_stage}_antennas.rpt
if {![design_is_routed]} {
    error "eco_insert: the block has unrouted nets"
}

# Save, and check the touched nets' wires against the router's
save_stage $eco_stage
write_def $flow_dir/$eco_stage.def
if {[llength $eco_cells::touched]} {
    set ours [eco_cells::def_wiring $flow_dir/$eco_stage.def $eco_cells::touched]
    set theirs [eco_cells::def_wiring $flow_dir/${eco_stage}_window.def $eco_cells::touched]
    dict for {name tokens} $theirs {
        if {![dict exists $ours $name] || [dict get $ours $name] ne $tokens} {
            error "eco_insert: net $name differs from the window route"
        }
    }
    puts "eco_insert: the wires of [dict size $theirs] touched nets equal the window route's"
}

# Extract and report the block after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$eco_stage.spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $flow_dir/$eco_stage.spef
}
report_corners ${eco_stage}_after
report_stage $eco_stage
