# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

# Index the rows and what is fixed in them
# Taps, end caps, slice flops and macros are fixed or firm by now. The
# other cells are still overlapping after global placement, and the
# legalizer moves them around the groups, which are placed firm.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Find the registers on an ungated clock
# A spare flop joins the clock of the nearest such register, so that the
# tree builder gives it the leaf nearest to it.
set clock_nets {}
foreach port {clk reg_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set clocked {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
    if {[lsearch -exact $clock_nets [$clock_pin getNet]] < 0} continue
    lappend clocked [list {*}[$inst getLocation] [$clock_pin getNet]]
}
puts "spares: [llength $clocked] registers on the clock pins' own nets"

proc nearest_clock {x y} {
    global clocked
    set best ""
    set best_distance 1e30
    foreach entry $clocked {
        lassign $entry cx cy net
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Find a free run of sites in a row, nearest to a centre
# Returns the left edge, or "" if no run within reach is clear.
proc free_run {y centre width reach} {
    global rows taken site_width
    if {![dict exists $rows $y]} { return "" }
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set start [expr {(($centre - $width / 2) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            set inside 0
            foreach row [dict get $rows $y] {
                lassign $row x0 x1
                if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site_width == 0} { set inside 1 }
            }
            if {!$inside} continue
            set clear 1
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} { return $x }
        }
    }
    return ""
}

# Lay out each group in three rows
# The flops take the grid point's row, the logic gates the row above and
# the clock gate the row below, each row with its own tie cell.
set layout {
    {0 {flop 0} {flop 1}}
    {1 {tie 0} {inv 0} {inv 1} {buf 0} {nand2 0} {nand2 1} {nor2 0} {nor2 1}}
    {-1 {tie 1} {aoi21 0} {oai21 0} {xor2 0} {icg 0}}
}
set masters [dict create tie [$db findMaster $spare_tie]]
foreach entry $spare_cells {
    lassign $entry kind name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    dict set masters $kind $master
    set planned($kind) $count
}
foreach entry $layout {
    foreach cell [lrange $entry 1 end] {
        lassign $cell kind index
        if {$kind ne "tie" && $index >= $planned($kind)} { error "spares: layout has more $kind cells than planned" }
    }
}

# Place and tie every group
set core [$block getCoreArea]
set reach [expr {round([lindex $spare_footprint 0] * $dbu)}]
set groups 0
set untouched {}
set cells 0
set area 0
foreach point [spare_grid_points] {
    lassign $point column row x y
    set prefix [format "spare_%02d_%02d" $column $row]
    set cx [expr {round($x * $dbu)}]
    set point_row [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $row_height * $row_height}]

    # Find each row's run before creating anything
    set runs {}
    foreach entry $layout {
        set offset [lindex $entry 0]
        set width 0
        foreach cell [lrange $entry 1 end] {
            incr width [[dict get $masters [lindex $cell 0]] getWidth]
        }
        set row_y [expr {$point_row + $offset * $row_height}]
        set left [free_run $row_y $cx $width [expr {$reach - $width / 2}]]
        if {$left eq ""} { error "spares: group $prefix finds no room in the row at [expr {$row_y / double($dbu)}] um" }
        lappend runs [list $row_y $left $width]
    }

    # Create the cells and the tie nets
    set low0 [odb::dbNet_create $block ${prefix}_low_0]
    set low1 [odb::dbNet_create $block ${prefix}_low_1]
    foreach entry $layout run $runs {
        lassign $run row_y left width
        set orient ""
        foreach r [dict get $rows $row_y] {
            if {$left >= [lindex $r 0] && $left < [lindex $r 1]} { set orient [lindex $r 2] }
        }
        set x $left
        foreach cell [lrange $entry 1 end] {
            lassign $cell kind index
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]

            # Tie the inputs, leave the outputs open
            # The flops' clock pins go on the nearest ungated clock net.
            # Tie cell 0 serves the logic gates and tie cell 1 the flops
            # and the clock gate, so neither drives more than 19 pins.
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$kind eq "tie"} {
                    if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect [expr {$index == 0 ? $low0 : $low1}] }
                    continue
                }
                if {[$mterm getIoType] ne "INPUT"} continue
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect [nearest_clock $cx $row_y]
                } elseif {$kind in {flop icg}} {
                    $iterm connect $low1
                } else {
                    $iterm connect $low0
                }
            }

            if {$kind ne "flop"} { lappend untouched $inst }
        }
        dict lappend taken $row_y [list $left [expr {$left + $width}]]
    }
    lappend untouched $low0 $low1
    incr groups
}

# Connect the supply pins, then keep repair and the ECOs off every spare but the flops
# global_connect skips cells marked dont_touch, and a flop marked
# dont_touch stops the clock tree builder.
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells, %.1f um2" $groups $cells [expr {$area / $dbu / $dbu}]]
