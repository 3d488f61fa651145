# Shared flow settings

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
set flavours {L R SL}

# Read Liberty at the slow and the fast corner
# The macros have a typical view only, which serves both corners.
proc read_libraries {} {
    global library_dir flavours macro_masters
    suppress_message STA 1212
    define_corners slow fast
    set ::flow_corners {slow fast}
    foreach {corner tag} {slow SS fast FF} {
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

# Restrict the cells that repair may use
# The x1p and xp cells crowd pin access, DFFHQx4 has no scan twin, clock
# gates come from the RTL alone, and no flop is clocked on the falling edge.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# Read a stage's database and its constraints
# Once the clock tree is built, clocks are propagated and the port budgets
# count from the register nearest the mean clock arrival. That register
# is chosen when the constraints are read, so a routed stage's parasitics
# are read first, over placement estimates for any net that they lack.
# Chosen without them, in release 1.2, it was clocked 0.37 ps later at FF
# than sign-off's, and every input port's hold read that much better. With
# them, 0.18 ps remain, since sign-off chooses at each corner alone.
proc load_stage {odb sdc {tree_built 0} {spef ""}} {
    global dont_use_cells
    read_libraries
    read_db $odb
    set_wire_parasitics
    if {$spef ne ""} {
        estimate_parasitics -placement
        foreach corner $::flow_corners {
            read_spef -corner $corner $spef
        }
    }
    set ::clock_tree_built $tree_built
    read_constraints $sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_dont_use $dont_use_cells
}

# Read an SDC, and stop on any warning, such as an object that does not exist
proc read_constraints {sdc} {
    tee -quiet -variable ::sdc_log [list read_sdc $sdc]
    puts -nonewline $::sdc_log
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $::sdc_log]
    if {$warnings > 0} {
        error "$sdc gives $warnings warnings"
    }
    puts "constraints: read $sdc"
}

# Set wire parasitics for estimates
# M8 and M9 get the extraction rules' resistance, which the platform leaves
# out, and clock wires the resistance of M5, where the tree is routed.
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# Save a stage's database and its netlist
proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_verilog $flow_dir/$name.v
    puts "saved $flow_dir/$name.odb"
}

# Stop on an unconstrained endpoint or another gap in the constraints
# A port or endpoint that only a set_max_delay bounds, such as a reset pin
# and its synchronizer's first stage, has no clocked check and is counted
# as constrained.
proc check_constraints {} {
    tee -quiet -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops}
    set unchecked {}
    foreach line [split $::setup_log "\n"] {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set pattern [string map {[ \\[ ] \\]} $name]
        set object [get_pins -quiet $pattern]
        if {$object eq ""} { set object [get_ports -quiet $pattern] }
        if {$object eq "" || ![llength [concat [find_timing_paths -from $object] [find_timing_paths -to $object]]]} {
            lappend unchecked $name
        }
    }
    if {[llength $unchecked]} {
        puts $::setup_log
        error "the constraints leave [llength $unchecked] ports or endpoints unchecked"
    }
    puts "constraints: every port and endpoint is constrained"
}

# Report timing and area at both corners
proc report_stage {name} {
    global flow_dir
    file mkdir $flow_dir/reports
    set report $flow_dir/reports/$name.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -group_path_count 10 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    tee -quiet -append -file $report {report_design_area}
    tee -quiet -append -file $report {report_cell_usage}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    report_design_area

    # Count the cells of each threshold voltage
    set flavours {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
            incr total
        }
    }
    puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $name $total \
        [expr {100.0 * [dict get $flavours L] / $total}] [expr {100.0 * [dict get $flavours R] / $total}] \
        [expr {100.0 * [dict get $flavours SL] / $total}]]
    puts "report: $report"
}

# Slice columns from west to east
# Each entry gives the column, a register, its first bit (-1 for a one-bit
# register), the bit count and the slice index of that first bit. Slice
# index i sits in slice row i / 2, the row of the subblock pin with that
# index, even indices on the west. Every register bit sits in the row of
# the output bit that it becomes: control points in the header's, the
# lanes' results in the second 8x8 block's records, the held first block
# in the first's. The skid register stores the shared tail of records 5 to
# 7 once, so its bits 570 and up hold output bits 581 and up.
set slice_band 6.048
set slice_pitch 8.64
set slice_columns {
    {0 u_list_builder/cand_cp0_q 0 108 56}
    {0 u_list_builder/cand_cp1_q 0 108 164}
    {1 u_eval_array/g_lane[0].u_lane/result_q 0 72 332}
    {1 u_eval_array/g_lane[1].u_lane/result_q 0 72 415}
    {1 u_eval_array/g_lane[2].u_lane/result_q 0 72 498}
    {1 u_eval_array/g_lane[3].u_lane/result_q 0 72 581}
    {2 u_eval_array/u_out_packer/held_q 0 332 0}
    {3 u_eval_array/u_out_packer/skid_data_q 0 570 0}
    {3 u_eval_array/u_out_packer/skid_data_q 570 72 581}
    {3 u_eval_array/u_out_packer/skid_user_q -1 1 664}
    {3 u_eval_array/u_out_packer/skid_last_q -1 1 665}
    {3 u_eval_array/u_out_packer/skid_valid_q -1 1 666}
    {4 u_eval_array/u_out_packer/out_data_q 0 664 0}
    {4 u_eval_array/u_out_packer/out_user_q -1 1 664}
    {4 u_eval_array/u_out_packer/out_last_q -1 1 665}
    {4 u_eval_array/u_out_packer/out_valid_q -1 1 666}
}

# Split a flop's instance name into its register and bit, -1 for one bit
proc slice_register_bit {name register_name bit_name} {
    upvar $register_name register $bit_name bit
    set name [string map {\\ {}} $name]
    regsub {\$_.*$} $name {} name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> register bit]} {
        return 1
    }
    set register $name
    set bit -1
    return 1
}

# Route globally on M2 to M7, clock nets on M4 to M7
# M1 carries the cell pins and rails only. Each layer keeps a quarter of its
# tracks for the detailed router, and M2 half, since M2 also takes the pin
# access next to the cells: with a quarter, the first detailed route left
# most of its 43,482 markers on M2. Clock nets stay on M4 to M7, where the
# tree's estimates take them (M5): routed on M2 to M7 in run 10, the clock
# came out slower than estimated, and a select register clocked 85 ps late
# gave the worst setup path after routing.
proc route_globally {congestion_report} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.5
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
}

# Spare cells
# One group sits on each point of a square grid over the standard-cell
# area, and one more at the centre of each grid square whose centre lies
# in a dense region, where control changes are most likely. The regions
# are the middle 80% of the list builder's, the register file's and the
# neighbor fetch's cells in release 1.2's global placement. A point is
# left out where its footprint meets a macro's halo, the slice columns or
# the core's edge. Grid points are numbered on the half pitch from the
# core's lower left corner, so base points have odd and centre points
# even numbers, and each group's cells are named spare_COLUMN_ROW_KIND_N.
set spare_pitch 25.0
set spare_dense_regions {
    {u_list_builder 56.4 100.7 125.1 256.5}
    {u_regfile 86.7 18.1 118.9 104.8}
    {u_fetch 41.6 95.6 79.7 229.0}
}
set spare_footprint {5.0 1.35}
set spare_halo 1.08
set spare_cells {
    {inv INVx1_ASAP7_75t_L 2}
    {buf BUFx2_ASAP7_75t_L 1}
    {nand2 NAND2x1_ASAP7_75t_L 2}
    {nor2 NOR2x1_ASAP7_75t_L 2}
    {aoi21 AOI21x1_ASAP7_75t_L 1}
    {oai21 OAI21x1_ASAP7_75t_L 1}
    {xor2 XOR2x1_ASAP7_75t_L 1}
    {flop SDFHx1_ASAP7_75t_L 2}
    {icg ICGx1_ASAP7_75t_R 1}
}
set spare_tie TIELOx1_ASAP7_75t_L

# Return the spare grid points as {column row x y}, in microns
# The slice columns span from the westmost band to the core's east edge,
# over the slice rows.
proc spare_grid_points {} {
    global spare_pitch spare_dense_regions spare_footprint spare_halo slice_pitch slice_columns
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]

    # Collect the keep-out boxes
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $spare_halo}] [expr {[$box yMin] / double($dbu) - $spare_halo}] \
            [expr {[$box xMax] / double($dbu) + $spare_halo}] [expr {[$box yMax] / double($dbu) + $spare_halo}]]
    }
    set columns [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
    set slice_rows 334
    set pin_box [[lindex [[$block findBTerm {sb_tdata[0]}] getBPins] 0] getBBox]
    set row_height 0.27
    set slice_bottom [expr {$bottom + floor(([$pin_box yMin] / double($dbu) - $bottom) / $row_height + 1e-6) * $row_height}]
    lappend keepouts [list [expr {$right - $columns * $slice_pitch}] $slice_bottom $right [expr {$slice_bottom + $slice_rows * $row_height}]]

    # Walk the half-pitch lattice
    set half [expr {$spare_pitch / 2.0}]
    lassign $spare_footprint reach_x reach_y
    set points {}
    for {set column 1} {$left + $column * $half + $reach_x <= $right} {incr column} {
        for {set row 1} {$bottom + $row * $half + $reach_y <= $top} {incr row} {
            set x [expr {$left + $column * $half}]
            set y [expr {$bottom + $row * $half}]
            if {$column % 2 != $row % 2} continue
            if {$column % 2 == 0} {
                set dense 0
                foreach region $spare_dense_regions {
                    lassign $region unit x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set dense 1 }
                }
                if {!$dense} continue
            }
            if {$x - $reach_x < $left || $y - $reach_y < $bottom} continue
            set clear 1
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x + $reach_x > $x0 && $x - $reach_x < $x1 && $y + $reach_y > $y0 && $y - $reach_y < $y1} { set clear 0 }
            }
            if {$clear} { lappend points [list $column $row $x $y] }
        }
    }
    return $points
}
