# Slice check

source flow/common.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/4_place.odb"}]

# Find the register bits that synthesis left as flops of their own
puts "check_slices: reading $floorplan_db"
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set expected {}
foreach inst [[[$start getChip] getBlock] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[slice_register_bit [$inst getName] register bit]} {
        dict set expected $register $bit 1
    }
}

puts "check_slices: reading $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_right [$core xMax]
set failures {}

# Index every flop by register name and bit
set register_bits {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[slice_register_bit [$inst getName] register bit]} {
        dict set register_bits $register $bit $inst
    }
}

# Check that the subblock pins are on the east edge, two to a slice row
set pins {}
for {set i 0} {$i < 664} {incr i} { lappend pins "sb_tdata\[$i\]" }
lappend pins sb_tuser sb_tlast sb_tvalid sb_tready
set first_pin [lindex [[$block findBTerm {sb_tdata[0]}] getBPins] 0]
set first_row_y [expr {$core_bottom + ([[$first_pin getBBox] yMin] - $core_bottom) / $row_height * $row_height}]
set index 0
set previous_y -1
foreach pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {$first_row_y + ($index / 2) * $row_height}]
    if {[$box xMax] != [[$block getDieArea] xMax]} {
        lappend failures "pin $pin is not on the east edge"
    } elseif {$y < $row_y || $y >= $row_y + $row_height} {
        lappend failures "pin $pin is outside slice row [expr {$index / 2}]"
    } elseif {$y <= $previous_y} {
        lappend failures "pin $pin is out of slice order"
    }
    set previous_y $y
    incr index
}
puts "check_slices: [llength $pins] subblock pins checked"

# Check that every sliced flop sits in its column, side and row
set band [expr {round($slice_band * $dbu)}]
set pitch [expr {round($slice_pitch * $dbu)}]
set columns [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
set checked 0
set absent 0
foreach entry $slice_columns {
    lassign $entry column register first count slice
    set band_left [expr {$core_right - ($columns - $column) * $pitch}]
    for {set i 0} {$i < $count} {incr i} {
        set bit [expr {$first + $i}]
        set index [expr {$slice + $i}]
        if {![dict exists $expected $register $bit]} {
            incr absent
            continue
        }
        incr checked
        if {![dict exists $register_bits $register $bit]} {
            lappend failures "$register\[$bit\] is missing"
            continue
        }
        set inst [dict get $register_bits $register $bit]
        set box [$inst getBBox]
        set left [expr {$band_left + ($index % 2) * $band / 2}]
        set right [expr {$left + $band / 2}]
        set row_y [expr {$first_row_y + ($index / 2) * $row_height}]
        if {![$inst isPlaced]} {
            lappend failures "$register\[$bit\] is not placed"
        } elseif {[$box xMin] < $left || [$box xMax] > $right} {
            lappend failures [format "%s\[%d\] at x %.3f is outside column %d, %s side" $register $bit \
                [expr {double([$box xMin]) / $dbu}] $column [expr {$index % 2 ? "east" : "west"}]]
        } elseif {[$box yMin] != $row_y} {
            lappend failures [format "%s\[%d\] at y %.3f is outside slice row %d" $register $bit \
                [expr {double([$box yMin]) / $dbu}] [expr {$index / 2}]]
        }
    }
}
puts "check_slices: $checked sliced flops checked in $columns columns, $absent bits without a flop of their own since synthesis"

# Report
foreach failure [lrange $failures 0 19] {
    puts "check_slices: FAIL $failure"
}
if {[llength $failures]} {
    puts "check_slices: FAIL, [llength $failures] faults"
    exit 1
}
puts "check_slices: PASS"
