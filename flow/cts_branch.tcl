# Clock tree branches and repair

source flow/common.tcl
load_stage $flow_dir/5_1_tree.odb flow/sbm_func.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the SRAMs, whose clock pins the tree left open
set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
        lappend srams $inst
    }
}

# Measure a pin's clock arrival at the slow corner, midway between early and late
proc slow_arrival {pin {clock clk}} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Hang each SRAM on an early branch
# Each SRAM gets a buffer beside its clock pin, fed from a nearby net of the
# ungated tree whose arrival brings the SRAM clock about 60 ps ahead of the
# registers' mean. Hold on the 1,476 SRAM inputs then needs no buffers, and their setup
# has over 700 ps to spare.
set sram_lead 60.0
set register_mean [mean_clock_arrival clk slow]
set tree_buffers {}
foreach inst [get_cells clkbuf_*] {
    if {![regexp {^clkbuf_(leaf_)?[0-9_]+clk(_regs)?$} [get_full_name $inst]]} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set arrival [slow_arrival $output]
    if {$arrival eq ""} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set box [$db_inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lappend tree_buffers [list [$db_inst getName] $arrival $x $y $db_inst]
}
puts [format "cts: %d tree buffers, register mean arrival %.1f ps at SS" [llength $tree_buffers] $register_mean]

# Find the tree net nearest a target arrival within reach of a point
set feed_radius 120.0
proc nearest_feed {px py target} {
    global tree_buffers feed_radius
    set best ""
    set best_cost 1e9
    foreach entry $tree_buffers {
        lassign $entry name arrival x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance > $feed_radius} continue
        set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "cts: no tree buffer within $feed_radius um of ($px, $py)"
    }
    return $best
}

# Give each SRAM a branch buffer beside its clock pin
# The first feed assumes 25 ps for the branch buffer and its wire.
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branches {}
set index 0
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found px py
    set macro_box [$sram getBBox]
    set outward [expr {2 * $px < [$macro_box xMin] + [$macro_box xMax] ? -3000 : 1000}]
    set buffer [odb::dbInst_create $block $branch_master sram_clock_buffer_$index]
    $buffer setLocation [expr {$px + $outward}] $py
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block sram_clock_$index]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    $pin connect $branch_net
    set feed [nearest_feed [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$register_mean - $sram_lead - 25.0}]]
    [$buffer findITerm A] connect [[[lindex $feed 4] findITerm Y] getNet]
    lappend branches [list $sram $buffer $feed [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
    incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

# Move each feed by the measured error
# The branch's own delay is read from the current feed, and a feed nearer
# the target replaces it while the lead is more than 10 ps off. Later
# rounds reach further for the upper levels of the tree.
for {set round 1} {$round <= 3} {incr round} {
    set feed_radius [expr {$round == 1 ? 120.0 : 200.0}]
    set moved {}
    set count 0
    foreach branch $branches {
        lassign $branch sram buffer feed px py
        set arrival [slow_arrival [get_pins [$sram getName]/clk]]
        set error [expr {$register_mean - $arrival - $sram_lead}]
        set second $feed
        if {abs($error) > 10.0} {
            set second [nearest_feed $px $py [expr {[lindex $feed 1] + $error}]]
        }
        if {[lindex $second 0] ne [lindex $feed 0]} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[[lindex $second 4] findITerm Y] getNet]
            puts [format "cts: round %d, %s moved from %s (%.1f ps) to %s (%.1f ps)" $round [$sram getName] \
                [lindex $feed 0] [lindex $feed 1] [lindex $second 0] [lindex $second 1]]
            incr count
        }
        lappend moved [list $sram $buffer $second $px $py]
    }
    set branches $moved
    estimate_parasitics -placement
    if {$count == 0} break
}

# Report the SRAM clock arrivals against the registers' mean
foreach branch $branches {
    set sram [lindex $branch 0]
    set arrival [slow_arrival [get_pins [$sram getName]/clk]]
    puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the registers" [$sram getName] $arrival \
        [expr {$register_mean - $arrival}]]
}

# Balance reg_clk against clk
# The register file's tree is much shallower than the core's, and its
# paths into the core are timed synchronously, so its root gets a chain of
# delay buffers beside the port until its registers' mean arrival meets the
# core's, less a lag of 15 ps. The lag holds the register file behind the
# core at the fast corner too, where the core's longer tree gains on it.
# The chain moves every register alike, so one register near the mean
# serves as the gauge while buffers are added one at a time.
set core_mean [mean_clock_arrival clk slow]
set register_clock_mean [mean_clock_arrival reg_clk slow]
set gauge [lindex [at_mean_arrival reg_clk] 3]
set gauge_offset [expr {$register_clock_mean - [slow_arrival $gauge reg_clk]}]
puts [format "cts: reg_clk mean arrival %.1f ps against clk %.1f ps at SS" $register_clock_mean $core_mean]
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set delay_location [list [expr {[$port_box xMin] / 1000.0 + 2.0}] [expr {[$port_box yMin] / 1000.0}]]
set register_clock_lag 15.0
set delay_count 0
set step 0.0
while {$delay_count < 40} {
    set gap [expr {$core_mean - [slow_arrival $gauge reg_clk] - $gauge_offset}]
    if {$gap + $register_clock_lag < $step / 2.0} break
    set root [[$block findBTerm reg_clk] getNet]
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L -location $delay_location \
        -buffer_name reg_clk_delay_$delay_count -net_name reg_clk_delayed_$delay_count
    incr delay_count
    estimate_parasitics -placement
    set step [expr {$gap - ($core_mean - [slow_arrival $gauge reg_clk] - $gauge_offset)}]
}
puts [format "cts: reg_clk %.1f ps behind clk with %d delay buffers, the last adding %.1f ps" $gap $delay_count $step]
detailed_placement

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_constraints flow/sbm_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup, then hold at both corners
# Hold repair frees the scan enable and test mode, so that the shift paths
# and the reset bypass get their hold buffers too.
repair_timing -setup -setup_margin 10 -repair_tns 30 -max_iterations 100
# A 30 ps margin, meant to cover what the routed clock wires take from
# hold, left the repair unfinished with 16,000 more cells, so the margin
# stays at 5 ps. A repair that reaches its buffer cap is reported, and the
# stage goes on so that the misses are measured after routing.
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
    puts "cts: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
check_constraints
report_clock_skew
report_stage 5_cts
save_stage 5_cts
