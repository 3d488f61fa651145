# Faulty copies for the spare check

source flow/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/final.odb"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/spares_selftest"}]
file mkdir $work

proc read_copy {} {
    global database
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    return $db
}

proc write_copy {db name} {
    global work
    odb::write_db $db $work/$name.odb
    odb::dbDatabase_destroy $db
    puts "spare_faults: wrote $work/$name.odb"
}

# Pick the middle group in name order
puts "spare_faults: reading $database"
set db [read_copy]
set block [[$db getChip] getBlock]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_tie_0$} [$inst getName] -> prefix]} { lappend groups $prefix }
}
if {![llength $groups]} { error "spare_faults: $database holds no spare groups" }
set groups [lsort $groups]
set group [lindex $groups [expr {[llength $groups] / 2}]]
puts "spare_faults: [llength $groups] groups, faults go into $group"

# Remove one group with its tie nets
# The database refuses to destroy a dont_touch object, so the mark is
# cleared first.
set tie_nets [lmap index {0 1} { $block findNet ${group}_low_$index }]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
puts "spare_faults: group_removed has $removed cells and the two tie nets of $group removed"
write_copy $db group_removed

# Load one spare output
# The first NAND2 output drives a new net that also takes one input of the
# nearest functional gate, as a metal ECO would connect it. Its dont_touch
# mark is lifted for the edit and set again.
set db [read_copy]
set block [[$db getChip] getBlock]
set nand [$block findInst ${group}_nand2_0]
lassign [$nand getLocation] x y
set nearest ""
set best 1e30
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![$inst isPlaced]} continue
    set input ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} { set input $iterm; break }
    }
    if {$input eq ""} continue
    lassign [$inst getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $input
    }
}
if {$nearest eq ""} { error "spare_faults: no functional gate to load the spare output with" }
set output [$nand findITerm Y]
$nand setDoNotTouch 0
if {[$output getNet] ne "NULL"} { $output disconnect }
set load_net [odb::dbNet_create $block spare_fault_load]
$nearest disconnect
$nearest connect $load_net
$output connect $load_net
$nand setDoNotTouch 1
puts "spare_faults: output_loaded has ${group}_nand2_0/Y driving [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
write_copy $db output_loaded

# Move one spare cell into a slice column
# The cell lands on a site of the middle slice row in the third column,
# with the row's orientation, so only its position is wrong. A firm cell
# cannot be moved, so it is released for the move and made firm again.
set db [read_copy]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set pin_box [[lindex [[$block findBTerm {sb_tdata[0]}] getBPins] 0] getBBox]
set slice_bottom [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row_height * $row_height}]
set row_y [expr {$slice_bottom + 167 * $row_height}]
set column_count [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
set target_x [expr {[$core xMax] - ($column_count - 2) * round($slice_pitch * $dbu)}]
set moved [$block findInst ${group}_inv_0]
set placed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $row_y || $target_x < [$box xMin] || $target_x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($target_x - [$box xMin]) / $site * $site}]
    $moved setPlacementStatus PLACED
    $moved setOrient [$row getOrient]
    $moved setLocation $x $row_y
    $moved setPlacementStatus FIRM
    set placed 1
    break
}
if {!$placed} { error "spare_faults: no row at the middle of the slice area" }
puts [format "spare_faults: slice_intrusion has %s moved to (%.3f, %.3f) um" [$moved getName] \
    [expr {double([lindex [$moved getLocation] 0]) / $dbu}] [expr {double($row_y) / $dbu}]]
write_copy $db slice_intrusion
