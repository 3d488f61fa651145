# Floorplan and scan check

source flow/common.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/4_place.odb"}]
set failures {}
set checks 0

# Record a check's result
proc expect {condition message} {
    global failures checks
    incr checks
    if {![uplevel 1 [list expr $condition]]} { lappend failures $message }
}

# Return a box in microns
proc microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

# Check the starting utilization on the floorplan, after the scan swap
puts "check_floorplan: reading $floorplan_db"
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
lassign [microns [$block getCoreArea]] left bottom right top
set area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^DFF} [$master getName]]} { incr plain_flops }
}
set utilization [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
puts [format "check_floorplan: starting utilization %.2f%%, %d flops left without scan" $utilization $plain_flops]
# The outline was sized for 53% at RTL freeze and is fixed since, so RTL
# changes after the freeze may raise the figure by up to one point.
expect {$utilization >= 52.5 && $utilization <= 54.0} [format "starting utilization is %.2f%%, not 53%% to 54%%" $utilization]
expect {$plain_flops == 4} "$plain_flops flops are left without scan, not the 4 reset synchronizer stages"

# Read the placed design
puts "check_floorplan: reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] left bottom right top
set middle_x [expr {($left + $right) / 2.0}]
set middle_y [expr {($bottom + $top) / 2.0}]

# Check the outline
set aspect [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]
puts [format "check_floorplan: outline %.3f x %.3f um, aspect %.4f" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]
expect {abs($aspect - 1.5) <= 0.005} [format "outline aspect is %.4f, not 1.5" $aspect]
set die_size [list [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
expect {abs([lindex $die_size 0] - 204.066) < 0.0005 && abs([lindex $die_size 1] - 306.180) < 0.0005} \
    [format "outline is %.3f x %.3f um, not the frozen 204.066 x 306.180 um" {*}$die_size]

# Find the macros, in name order
set macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
set line_buffer [expr {[dict exists $macros fakeram7_256x256] ? [dict get $macros fakeram7_256x256] : {}}]
set horizon [expr {[dict exists $macros fakeram7_64x256] ? [dict get $macros fakeram7_64x256] : {}}]
set collocated [expr {[dict exists $macros fakeram_256x64] ? [dict get $macros fakeram_256x64] : {}}]
expect {[llength $line_buffer] == 4 && [llength $horizon] == 1 && [llength $collocated] == 2} "the design does not hold the seven macros"

# Check every macro's legality and keep-out
set all_macros [concat $line_buffer $horizon $collocated]
foreach inst $all_macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    expect {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} "[$inst getName] is outside the core"
    expect {[$inst isFixed]} "[$inst getName] is not fixed"
    foreach other $all_macros {
        if {$other eq $inst} continue
        lassign [microns [$other getBBox]] u0 v0 u1 v1
        expect {$x1 <= $u0 || $u1 <= $x0 || $y1 <= $v0 || $v1 <= $y0} "[$inst getName] overlaps [$other getName]"
    }
}
set halo 1.08
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    foreach macro $all_macros {
        lassign [microns [$macro getBBox]] u0 v0 u1 v1
        if {$x1 > $u0 - $halo + 0.001 && $x0 < $u1 + $halo - 0.001 && $y1 > $v0 - $halo + 0.001 && $y0 < $v1 + $halo - 0.001} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "$intruders cells lie inside a macro keep-out of $halo um"

# Check the line buffer: one row on the south edge, mirrored pairs around 12 um channels
set expected {MY R0 MY R0}
set previous_right -1
foreach inst $line_buffer orient $expected {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    expect {abs($y0 - $bottom) < 0.05} "[$inst getName] is not on the south edge"
    expect {[$inst getOrient] eq $orient} "[$inst getName] is [$inst getOrient], not $orient"
    expect {$x0 > $previous_right} "the line-buffer banks are not in name order from west to east"
    set previous_right $x1
}
if {[llength $line_buffer] == 4} {
    set edges [lmap inst $line_buffer { microns [$inst getBBox] }]
    foreach {a b} {0 1 2 3} {
        set channel [expr {[lindex $edges $b 0] - [lindex $edges $a 2]}]
        expect {abs($channel - 12.0) < 0.1} [format "channel between banks %d and %d is %.2f um, not 12" $a $b $channel]
    }
    set gap_left [lindex $edges 1 2]
    set gap_right [lindex $edges 2 0]
    set line_buffer_top [lindex $edges 0 3]
}

# Check the horizon in the north-west, pins facing east
foreach inst $horizon {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    expect {abs($x0 - $left) < 0.05 && abs($y1 - $top) < 0.05} "[$inst getName] is not in the north-west corner"
    expect {[$inst getOrient] eq "MY"} "[$inst getName] is [$inst getOrient], not MY"
}

# Check the collocated banks below the north edge, facing each other
foreach inst $collocated orient {MY R0} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    expect {abs($y1 - $top) < 0.05} "[$inst getName] is not below the north edge"
    expect {[$inst getOrient] eq $orient} "[$inst getName] is [$inst getOrient], not $orient"
}

# Return the side, the position along it and the layer of a pin
proc pin_place {name} {
    global block die_left die_bottom die_right die_top
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {none 0 none} }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [microns $box] x0 y0 x1 y1
    if {abs($x0 - $die_left) < 0.001} { return [list west [expr {($y0 + $y1) / 2}] $layer] }
    if {abs($x1 - $die_right) < 0.001} { return [list east [expr {($y0 + $y1) / 2}] $layer] }
    if {abs($y0 - $die_bottom) < 0.001} { return [list south [expr {($x0 + $x1) / 2}] $layer] }
    if {abs($y1 - $die_top) < 0.001} { return [list north [expr {($x0 + $x1) / 2}] $layer] }
    return [list inside 0 $layer]
}

# Check the pin sides and ranges
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set west_low [expr {$bottom + 0.35 * ($top - $bottom)}]
set west_high [expr {$bottom + 0.65 * ($top - $bottom)}]
set north_low [expr {$left + 0.35 * ($right - $left)}]
set north_high [expr {$left + 0.65 * ($right - $left)}]
set pins_checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] side position layer
    incr pins_checked
    expect {$layer in $signal_layers} "pin $name is on $layer, above M7"
    set group $name
    if {$name in {scan_in[15] scan_out[15]}} { set group register_scan }
    switch -glob $group {
        cmd_* - mv_* {
            expect {$side eq "west" && $position >= $west_low && $position <= $west_high} "pin $name is not at mid-height on the west edge"
        }
        col_* - tmv_* {
            expect {$side eq "north" && $position >= $north_low && $position <= $north_high} "pin $name is not at the middle of the north edge"
            if {[llength $collocated] == 2} {
                set span_left [lindex [microns [[lindex $collocated 0] getBBox]] 0]
                set span_right [lindex [microns [[lindex $collocated 1] getBBox]] 2]
                expect {$position >= $span_left && $position <= $span_right} "pin $name is not above the collocated banks"
            }
        }
        axil_* - reg_clk - reg_rst_n - register_scan {
            expect {$side eq "south" && [info exists gap_left] && $position > $gap_left && $position < $gap_right} "pin $name is not in the gap between the line-buffer pairs"
        }
        sb_* {
            expect {$side eq "east" && [info exists line_buffer_top] && $position > $line_buffer_top} "pin $name is not on the east edge above the line buffer"
        }
        scan_in* - scan_out* {
            expect {$side eq "north"} "pin $name is not on the north edge"
        }
        clk - rst_n - scan_en - test_mode {
            expect {$side eq "west"} "pin $name is not on the west edge"
        }
        default {
            expect 0 "pin $name has no planned side"
        }
    }
}
puts "check_floorplan: $pins_checked signal pins checked"

# Check the subblock pins' slice order
set previous -1
for {set i 0} {$i < 664} {incr i} {
    lassign [pin_place "sb_tdata\[$i\]"] side position layer
    expect {$position > $previous} "pin sb_tdata\[$i\] is out of slice order"
    set previous $position
}

# Check the supply pins: block pins on M9 only
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    expect {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0} "$net has no block pin"
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            expect {[[$box getTechLayer] getName] eq "M9"} "$net has a pin on [[$box getTechLayer] getName], not M9"
        }
    }
}

# Check the routing layers that the flow sets for signals
set max_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
expect {$max_layer eq "M7"} "signal routing stops at $max_layer, not M7"

# Return the instance pins that a net reaches through buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$out getNet]] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Return the clock pin that drives a flop through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set term [$driver findITerm $input]
            if {$term ne "NULL"} { set next [$term getNet] }
        }
        set net $next
    }
    return ""
}

# Check the chains: each runs from its scan input to its scan output on one clock
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$length < 100000} {
        set loads [loads_through_buffers $net]
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $in_chain [$inst getName]]} break
        dict set in_chain [$inst getName] $chain
        dict set clocks [clock_port $inst] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^BUF} $master] && ![$iterm isOutputSignal]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL" && [[$block findBTerm "scan_out\[$chain\]"] getNet] eq $out} { set ended 1 }
            }
        }
        if {$ended} break
    }
    set clock [expr {$chain < 15 ? "clk" : "reg_clk"}]
    expect {$ended} "chain $chain does not reach scan_out\[$chain\]"
    expect {[dict keys $clocks] eq [list $clock]} "chain $chain is clocked by [dict keys $clocks], not $clock alone"
    lappend lengths $length
}
puts "check_floorplan: chain lengths $lengths"
# Spare flops stay off the chains, and their own check covers them
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        expect {![dict exists $in_chain [$inst getName]]} "spare flop [$inst getName] is in a chain"
        continue
    }
    incr scan_flops
    expect {[dict exists $in_chain [$inst getName]]} "scan flop [$inst getName] is in no chain"
}
puts "check_floorplan: $spare_flops spare flops, none in a chain"
set core_lengths [lrange $lengths 0 14]
expect {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} "the clk chains differ by more than one flop"
puts "check_floorplan: $scan_flops scan flops, [dict size $in_chain] in chains"

# Report
foreach failure [lrange $failures 0 29] {
    puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] of $checks checks"
    exit 1
}
puts "check_floorplan: PASS, $checks checks"
