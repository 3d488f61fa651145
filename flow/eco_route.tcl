# Detailed routing of the ECO's nets in a window of the block

source flow/eco_cells.tcl
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_ROUTE_REPORTS)
set stage $::env(ECO_ROUTE_STAGE)

# Set the window margin, and the guard that a routed wire must keep from
# a window's edge, more than any spacing rule reaches on M2 to M7
# Cells and wires outside every window are removed, so a wire in the guard
# could meet a shape that the router did not see.
set margin [expr {round(6.0 * $dbu)}]
set guard [expr {round(1.0 * $dbu)}]
set bin [expr {round(2.0 * $dbu)}]

# Read the nets to route
set handle [open $::env(ECO_ROUTE_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
puts "eco_route: [llength $names] nets to route"

# Frame each net by its pins, ports and guides
set windows [dict create]
set bins [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco_route: net $name still has wires"
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} continue
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    dict set windows $name $window
    lassign $window x1 y1 x2 y2
    for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
        for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
            dict set bins $ix,$iy 1
        }
    }
}
set area 0.0
dict for {name window} $windows {
    lassign $window x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
}
puts [format "eco_route: %d windows, %.0f um2 in all, %d bins of %.1f um" [dict size $windows] $area \
    [dict size $bins] [expr {double($bin) / $dbu}]]

# The box around a wire's points
proc wire_box {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set xs {}
    set ys {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } else {
            continue
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Whether a box touches a window bin
proc in_window {x1 y1 x2 y2} {
    global bins bin
    for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
        for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
            if {[dict exists $bins $ix,$iy]} {
                return 1
            }
        }
    }
    return 0
}

# Clear the dont_touch marks of this copy
# The spare cells and their tie nets are marked, and the database refuses
# to destroy them (ODB-0362). Only the touched nets' wires leave this
# session, so the marks of the block itself stay as they are.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Remove the cells outside the windows
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "eco_route: $removed cells removed, [llength [$block getInsts]] kept"

# Hold the nets with wires in a window, and remove the others
# A net with a port keeps the port, so that its pin shapes stay.
set routed [dict create]
foreach name $names {
    dict set routed $name 1
}
set held {}
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [wire_box $wire]
        if {[llength $box] && [in_window {*}$box]} {
            $net clearGuides
            lappend held [$net getName]
            continue
        }
    }
    incr dropped
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    $net clearGuides
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: [llength $held] nets held, $dropped removed"

# Write the held wires again as FIXED
# The router never rips up a FIXED net, and with one present it runs
# every iteration in its incremental mode, which routes only the nets
# without wires and the nets near a marker that it may rip up.
set held_def $report_dir/${stage}_window_held.def
write_def $held_def
set wiring [eco_cells::def_wiring $held_def $held]
foreach name $held {
    set net [$block findNet $name]
    if {![dict exists $wiring [eco_cells::plain $name]]} {
        error "eco_route: $held_def has no wires for held net $name"
    }
    eco_cells::encode_wiring $net [dict get $wiring [eco_cells::plain $name]] FIXED
}
puts "eco_route: [llength $held] held nets written again as FIXED"

# Cut the supply grid to the windows
set kept 0
set cut 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr kept
            } else {
                odb::dbSBox_destroy $box
                incr cut
            }
        }
    }
}
puts "eco_route: $kept supply shapes kept, $cut removed"

# Route the touched nets
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/${stage}_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 10 -verbose 1

# Count the markers on a routed net or a new or resized cell
# Any other marker lies between held shapes, which were there before.
set edited $routed
set handle [open $::env(ECO_ROUTE_CELLS)]
foreach name [split [string trim [read $handle]] \n] {
    dict set edited $name 1
}
close $handle
set markers 0
set edit_markers 0
set handle [open $report_dir/${stage}_route_drc.rpt]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    incr markers
    foreach source $sources {
        set name [eco_cells::plain [join [lrange [split $source :] 1 end] :]]
        if {[dict exists $edited $name] || [dict exists $edited [file dirname $name]]} {
            incr edit_markers
            break
        }
    }
}
close $handle
puts "eco_route: $markers markers left, $edit_markers of them on routed nets or new cells"

# Check that every routed net has wires inside its window
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[eco_cells::pin_count $net] > 1} {
            error "eco_route: net $name was not routed"
        }
        continue
    }
    if {![dict exists $windows $name]} {
        error "eco_route: net $name has wires but neither pins nor guides"
    }
    lassign [wire_box $wire] wire_x1 wire_y1 wire_x2 wire_y2
    lassign [dict get $windows $name] x1 y1 x2 y2
    if {$wire_x1 < $x1 + $guard || $wire_y1 < $y1 + $guard || $wire_x2 > $x2 - $guard || $wire_y2 > $y2 - $guard} {
        error "eco_route: net $name was routed out to the edge of its window"
    }
}
puts "eco_route: every routed net lies inside its window"

write_def $::env(ECO_ROUTE_DEF)
