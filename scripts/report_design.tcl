# Threshold voltage, outline and slice row report

source flow/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/final.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set failures 0

# Print a verdict line
proc verdict {pass text} {
    global failures
    if {$pass} {
        puts "report_design: PASS $text"
    } else {
        puts "report_design: FAIL $text"
        incr failures
    }
}

# Sort a block's instances into macros, logic cells and physical-only cells
# Taps, end caps, fillers and decaps have supply pins only.
proc instance_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return logic }
    }
    return physical
}

# Return an instance's area in square microns
proc instance_area {inst dbu} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Return the utilization of a block as the floorplan counts it
# Logic cells and macros are counted over the core area. Physical-only
# cells are left out, because the floorplan stage has none yet.
proc block_utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set areas {logic 0.0 macro 0.0 physical 0.0}
    foreach inst [$block getInsts] {
        set kind [instance_kind $inst]
        dict set areas $kind [expr {[dict get $areas $kind] + [instance_area $inst $dbu]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set areas core $core_area
    dict set areas utilization [expr {100.0 * ([dict get $areas logic] + [dict get $areas macro]) / $core_area}]
    return $areas
}

# Check the starting utilization on the floorplan
puts "report_design: reading $floorplan_db"
if {![file exists $floorplan_db]} {
    verdict 0 "starting utilization: $floorplan_db does not exist"
} else {
    set start [odb::dbDatabase_create]
    odb::read_db $start $floorplan_db
    set areas [block_utilization [[$start getChip] getBlock]]
    set utilization [dict get $areas utilization]
    puts [format "report_design: floorplan: logic cells %.1f um2, macros %.1f um2, core %.1f um2" \
        [dict get $areas logic] [dict get $areas macro] [dict get $areas core]]
    verdict [expr {$utilization >= 52.5 && $utilization <= 54.0}] [format "starting utilization %.2f%% (53%% at RTL freeze, at most one point above since)" $utilization]
}

puts "report_design: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the logic cells of each threshold voltage
set flavours {L 0 R 0 SL 0 other 0}
set logic_cells 0
set physical_cells 0
foreach inst [$block getInsts] {
    switch [instance_kind $inst] {
        logic {
            incr logic_cells
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
                dict incr flavours $flavour
            } else {
                dict incr flavours other
            }
        }
        physical { incr physical_cells }
    }
}
if {$logic_cells == 0} {
    verdict 0 "threshold voltages: $database has no logic cells"
} else {
    set share {}
    foreach flavour {L R SL other} {
        dict set share $flavour [expr {100.0 * [dict get $flavours $flavour] / $logic_cells}]
    }
    puts [format "report_design: %d logic cells: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%), other %d; %d physical-only cells not counted" \
        $logic_cells [dict get $flavours L] [dict get $share L] [dict get $flavours R] [dict get $share R] \
        [dict get $flavours SL] [dict get $share SL] [dict get $flavours other] $physical_cells]
    verdict [expr {[dict get $share SL] <= 35.0}] [format "SLVT share %.2f%% of logic cells (limit 35%%)" [dict get $share SL]]
    verdict [expr {[dict get $flavours other] == 0}] "[dict get $flavours other] logic cells of no known threshold voltage"
}

# Report the utilization of this database
set areas [block_utilization $block]
puts [format "report_design: logic cells %.1f um2, macros %.1f um2, physical-only cells %.1f um2, core %.1f um2" \
    [dict get $areas logic] [dict get $areas macro] [dict get $areas physical] [dict get $areas core]]
puts [format "report_design: utilization %.2f%%, counting logic cells (buffers, clock tree and hold cells included) and macros over the core, without taps, end caps, fillers or decaps" \
    [dict get $areas utilization]]

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_height / $die_width}]
puts [format "report_design: outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
verdict [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] [format "outline aspect %.4f (target 1.5 within 1%%)" $aspect]
verdict [expr {[$die dx] == 204066 && [$die dy] == 306180}] [format "outline %.3f x %.3f um (frozen at 204.066 x 306.180 um)" $die_width $die_height]

# Count the core rows
set row_height [expr {round(0.27 * $dbu)}]
set core_rows [expr {[$core dy] / $row_height}]
set row_segments {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend row_segments $y [list [$box xMin] [$box xMax]]
}
puts "report_design: $core_rows rows in the core, [dict size $row_segments] of them with sites, in [llength [$block getRows]] row segments"

# Find the top of the line buffer
set line_buffer_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set top [[$inst getBBox] yMax]
        if {$line_buffer_top eq "" || $top > $line_buffer_top} { set line_buffer_top $top }
    }
}

# Count the rows that cross the whole slice band above the line buffer
set columns [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
set band_right [$core xMax]
set band_left [expr {$band_right - round($columns * $slice_pitch * $dbu)}]
set free_rows {}
if {$line_buffer_top ne ""} {
    foreach y [lsort -integer [dict keys $row_segments]] {
        if {$y < $line_buffer_top} continue
        foreach segment [dict get $row_segments $y] {
            if {[lindex $segment 0] <= $band_left && [lindex $segment 1] >= $band_right} {
                lappend free_rows $y
                break
            }
        }
    }
}

# Count the slice rows that the slice columns need
# A slice index i sits in slice row i / 2.
set slice_indices 0
foreach entry $slice_columns {
    lassign $entry column register first count slice
    set slice_indices [expr {max($slice_indices, $slice + $count)}]
}
set needed_rows [expr {($slice_indices + 1) / 2}]

# Find the slice rows from the first subblock pin, as the slice placement does
set first_pin [$block findBTerm {sb_tdata[0]}]
set slice_span ""
if {$first_pin ne "NULL" && [llength [$first_pin getBPins]]} {
    set pin_bottom [[[lindex [$first_pin getBPins] 0] getBBox] yMin]
    set first_row [expr {[$core yMin] + ($pin_bottom - [$core yMin]) / $row_height * $row_height}]
    set slice_span [list $first_row [expr {$first_row + ($needed_rows - 1) * $row_height}]]
}

# Check the slice rows against the rows above the line buffer
if {$line_buffer_top eq "" || ![llength $free_rows]} {
    verdict 0 "slice rows: no line-buffer macros or no rows above them on the east side"
} else {
    set lowest [lindex $free_rows 0]
    set highest [lindex $free_rows end]
    puts [format "report_design: %d rows above the line buffer (top at %.3f um) cross the slice band %.3f to %.3f um, from y %.3f to %.3f um" \
        [llength $free_rows] [expr {double($line_buffer_top) / $dbu}] [expr {double($band_left) / $dbu}] \
        [expr {double($band_right) / $dbu}] [expr {double($lowest) / $dbu}] [expr {double($highest) / $dbu}]]
    puts "report_design: $slice_indices slice indices in $columns columns need $needed_rows slice rows, two bits a row"
    verdict [expr {[llength $free_rows] >= $needed_rows}] "slice rows: [llength $free_rows] rows available for $needed_rows needed, [expr {[llength $free_rows] - $needed_rows}] spare"
    if {$slice_span eq ""} {
        verdict 0 "slice rows: pin sb_tdata\[0\] is not placed"
    } else {
        lassign $slice_span first last
        set inside 0
        foreach y $free_rows {
            if {$y >= $first && $y <= $last} { incr inside }
        }
        puts [format "report_design: slice rows from y %.3f to %.3f um, %d rows spare below and %d above" \
            [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] \
            [expr {($first - $lowest) / $row_height}] [expr {($highest - $last) / $row_height}]]
        verdict [expr {$inside == $needed_rows}] "slice rows: $inside of the $needed_rows slice rows are free rows above the line buffer"
    }
}

# Report the utilization of each region
# A cell or macro counts with the part of its area that lies in the region.
# The south band holds the line buffer, the north band the horizon and the
# collocated banks, the east band the slices, and the centre the rest.
proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram7_256x256"} {
        set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
    }
}
set south_top [expr {$line_buffer_top eq "" ? [$core yMin] : $line_buffer_top}]
set regions [list \
    south [list [$core xMin] [$core yMin] [$core xMax] $south_top] \
    east [list $band_left $south_top [$core xMax] [$core yMax]] \
    north [list [$core xMin] $north_bottom $band_left [$core yMax]] \
    centre [list [$core xMin] $south_top $band_left $north_bottom]]
set sums {}
foreach inst [$block getInsts] {
    set kind [instance_kind $inst]
    if {$kind eq "physical"} continue
    set box [$inst getBBox]
    dict for {name corners} $regions {
        set part [overlap $box {*}$corners]
        if {$part > 0} { dict set sums $name $kind [expr {[dict exists $sums $name $kind] ? [dict get $sums $name $kind] + $part : $part}] }
    }
}
dict for {name corners} $regions {
    lassign $corners x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set macro [expr {[dict exists $sums $name macro] ? [dict get $sums $name macro] : 0.0}]
    set logic [expr {[dict exists $sums $name logic] ? [dict get $sums $name logic] : 0.0}]
    set free [expr {$area - $macro}]
    puts [format "report_design: region %-6s %7.1f x %6.1f um, macros %8.1f um2, logic cells %8.1f um2, %5.1f%% of the area outside macros" \
        $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {$macro / $dbu / $dbu}] \
        [expr {$logic / $dbu / $dbu}] [expr {$free > 0 ? 100.0 * $logic / $free : 0.0}]]
}

# Report
if {$failures} {
    puts "report_design: FAIL, $failures checks failed"
    exit 1
}
puts "report_design: PASS"
