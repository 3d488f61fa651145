# Clock tree branches and repair

source flow/common.tcl
source flow/scan_reorder.tcl
load_stage $flow_dir/5_1_tree.odb flow/sbm_func.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Reorder the scan chains by leaf clock net
# Chains are stitched by location before the tree exists, so neighbours in
# a chain often sit on different leaves, up to 80 ps apart at SS. In run 12
# 7,364 of the 10,935 hold buffers served such shift paths.
scan_reorder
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
# ungated tree whose arrival brings the SRAM clock about 90 ps ahead of the
# registers' mean at SS, the aim that the design plan derives from the SRAM
# paths (Clock tree, SRAM lead): the lead at FF is about half that at SS and
# must be at least 36 ps there, and at most 150 ps at SS. Run 14 aimed at
# 60 ps and one bank reached 35.1 ps at FF. Hold on the 1,476 SRAM inputs
# then needs no buffers, and their setup has over 700 ps to spare.
set sram_lead 90.0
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

# List the tree nets within reach of a point with their distance
set feed_radius 200.0
proc feeds_near {px py} {
    global tree_buffers feed_radius
    set feeds {}
    foreach entry $tree_buffers {
        lassign $entry name arrival x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance <= $feed_radius} {
            lappend feeds [list {*}$entry $distance]
        }
    }
    if {$feeds eq {}} {
        error "cts: no tree buffer within $feed_radius um of ($px, $py)"
    }
    return $feeds
}

# Give each SRAM a branch buffer beside its clock pin
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set target [expr {$register_mean - $sram_lead}]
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
    lappend branches [list $sram $buffer [feeds_near [expr {$px / 1000.0}] [expr {$py / 1000.0}]]]
    incr index
}
detailed_placement
global_connect

# Connect a branch buffer to a feed
proc connect_feed {buffer feed} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[[lindex $feed 4] findITerm Y] getNet]
}

# Choose each SRAM's feed by measurement
# The long wire from a feed to the SRAM pin adds 60 to 140 ps, which the
# tree's own arrivals do not show. Each trial predicts the SRAM arrival as
# the feed's arrival plus 20 ps and a delay a micron that is fitted to the
# SRAM's previous trial, tries the untried feed nearest the target, and the
# feed with the measured lead nearest the aim is kept. All SRAMs try a feed in
# the same trial, since one branch barely loads another's feed.
set measured [dict create]
set slope [dict create]
set tried [dict create]
for {set trial 0} {$trial < 8} {incr trial} {
    set chosen {}
    foreach branch $branches {
        lassign $branch sram buffer feeds
        set name [$sram getName]
        set per_micron [expr {[dict exists $slope $name] ? [dict get $slope $name] : 0.4}]
        set best ""
        set best_error 1e9
        foreach feed $feeds {
            if {[dict exists $tried $name [lindex $feed 0]]} continue
            set error [expr {abs([lindex $feed 1] + 20.0 + $per_micron * [lindex $feed 5] - $target)}]
            if {$error < $best_error} {
                set best $feed
                set best_error $error
            }
        }
        if {$best ne ""} {
            connect_feed $buffer $best
            dict set tried $name [lindex $best 0] $best
        }
        lappend chosen $best
    }
    estimate_parasitics -placement
    foreach branch $branches feed $chosen {
        if {$feed eq ""} continue
        lassign $branch sram buffer feeds
        set name [$sram getName]
        set arrival [slow_arrival [get_pins $name/clk]]
        lassign $feed feed_name feed_arrival x y db_inst distance
        dict lappend measured $name [list [expr {abs($register_mean - $arrival - $sram_lead)}] $feed]
        dict set slope $name [expr {max(0.05, ($arrival - $feed_arrival - 20.0) / max($distance, 5.0))}]
        puts [format "cts: trial %d, %s from %s (%.1f ps, %.0f um): clock at %.1f ps, %.1f ps ahead" $trial $name \
            $feed_name $feed_arrival $distance $arrival [expr {$register_mean - $arrival}]]
    }
}
foreach branch $branches {
    lassign $branch sram buffer feeds
    connect_feed $buffer [lindex [lsort -real -index 0 [dict get $measured [$sram getName]]] 0 1]
}
estimate_parasitics -placement

# Refine the SRAMs that shared feeds pushed off the lead
# Two SRAMs on one feed load it more than in their trials. An SRAM more
# than 10 ps off tries its other measured feeds one at a time, the others
# held, and keeps the best.
foreach branch $branches {
    lassign $branch sram buffer feeds
    set name [$sram getName]
    set ranked [lsort -real -index 0 [dict get $measured $name]]
    set best_feed [lindex $ranked 0 1]
    set best_error [expr {abs($register_mean - [slow_arrival [get_pins $name/clk]] - $sram_lead)}]
    foreach entry [lrange $ranked 1 3] {
        if {$best_error <= 10.0} break
        set feed [lindex $entry 1]
        connect_feed $buffer $feed
        estimate_parasitics -placement
        set arrival [slow_arrival [get_pins $name/clk]]
        set error [expr {abs($register_mean - $arrival - $sram_lead)}]
        puts [format "cts: refine %s from %s: clock at %.1f ps, %.1f ps ahead" $name [lindex $feed 0] $arrival \
            [expr {$register_mean - $arrival}]]
        if {$error < $best_error} {
            set best_feed $feed
            set best_error $error
        }
    }
    connect_feed $buffer $best_feed
    estimate_parasitics -placement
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
