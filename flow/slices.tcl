# Bit-slice placement

# Index every flop by register name and bit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_bits {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[slice_register_bit [$inst getName] register bit]} {
        dict set register_bits $register $bit $inst
    }
}

# Find the first slice row from the pin of slice index 0
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_right [$core xMax]
set row_height [expr {round(0.27 * $dbu)}]
set pin_y [[lindex [[$block findBTerm {sb_tdata[0]}] getBPins] 0] getBBox]
set first_row_y [expr {$core_bottom + ([$pin_y yMin] - $core_bottom) / $row_height * $row_height}]

# Collect what already sits in the slice rows, taps and end caps mostly
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
}

# Find the orientation of every row
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Place every column's bits, two a row, the even one on the west
# A flop takes the westmost spot in its half of the band that is clear of
# taps and end caps.
set band [expr {round($slice_band * $dbu)}]
set pitch [expr {round($slice_pitch * $dbu)}]
set columns [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
set placed 0
set absent {}
foreach entry $slice_columns {
    lassign $entry column register first count slice
    set band_left [expr {$core_right - ($columns - $column) * $pitch}]
    for {set i 0} {$i < $count} {incr i} {
        set bit [expr {$first + $i}]
        set index [expr {$slice + $i}]
        if {![dict exists $register_bits $register $bit]} {
            lappend absent "$register\[$bit\]"
            continue
        }
        set inst [dict get $register_bits $register $bit]
        set y [expr {$first_row_y + ($index / 2) * $row_height}]
        set width [[$inst getMaster] getWidth]
        set left [expr {$band_left + ($index % 2) * $band / 2}]
        set right [expr {$left + $band / 2}]
        set spans [expr {[dict exists $obstacles $y] ? [dict get $obstacles $y] : {}}]
        set x ""
        foreach candidate [concat $left [lmap span $spans { lindex $span 1 }]] {
            if {$candidate < $left || $candidate + $width > $right} continue
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0 }
            }
            if {$clear} { set x $candidate; break }
        }
        if {$x eq ""} {
            error "slices: $register bit $bit does not fit its band"
        }
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend obstacles $y [list $x [expr {$x + $width}]]
        incr placed
    }
}
puts "slices: $placed flops in $columns columns"
if {[llength $absent]} {
    puts "slices: [llength $absent] bits have no flop of their own after synthesis: $absent"
}
