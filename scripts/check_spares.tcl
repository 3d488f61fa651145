# Spare cell check

source flow/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/final.odb"}]
set failed_rules {}
set rule_count 0

# Report one rule with its counts and its first faults
proc report_rule {rule summary faults} {
    global failed_rules rule_count
    incr rule_count
    if {![llength $faults]} {
        puts "check_spares: ok   $rule: $summary"
        return
    }
    puts "check_spares: FAIL $rule: $summary, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
    foreach fault [lrange $faults 0 9] {
        puts "check_spares:        $fault"
    }
    if {[llength $faults] > 10} {
        puts "check_spares:        and [expr {[llength $faults] - 10}] more"
    }
    lappend failed_rules $rule
}

# Return true if two boxes {x0 y0 x1 y1} share some area
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Follow a net back through buffers to the port or cell that drives it
# Returns {port NAME}, {cell INSTANCE} or {none REASON}.
proc net_source {net {through_inverters 0}} {
    set pattern [expr {$through_inverters ? {^(BUF|HB|INV)} : {^(BUF|HB)}}]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {none "an open pin"} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {[llength $drivers] != 1} { return [list none "[llength $drivers] drivers on [$net getName]"] }
        set driver [lindex $drivers 0]
        if {![regexp $pattern [[$driver getMaster] getName]]} { return [list cell $driver] }
        set net [[$driver findITerm A] getNet]
    }
    return {none "a path of more than 64 buffers"}
}

# Name a source in words
proc source_name {source} {
    lassign $source kind value
    switch $kind {
        port { return "the port $value" }
        cell { return "[$value getName] ([[$value getMaster] getName])" }
        default { return $value }
    }
}

puts "check_spares: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
set right [$core xMax]
set top [$core yMax]
set row_height [expr {round(0.27 * $dbu)}]

# Collect the macro halo boxes
set halo [expr {round($spare_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keepouts [list [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
set macros [llength $keepouts]

# Add the slice area
# It spans every slice column up to the core's east edge, over the 334
# rows that take the 668 subblock pins two a row, from the row that holds
# the lower edge of the first pin.
set first_pin [$block findBTerm {sb_tdata[0]}]
if {$first_pin eq "NULL"} { error "check_spares: $database has no port sb_tdata\[0\]" }
set pin_bottom [[lindex [$first_pin getBPins] 0] getBBox]
set slice_bottom [expr {$bottom + ([$pin_bottom yMin] - $bottom) / $row_height * $row_height}]
set slice_count [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
set slice_area [list [expr {$right - $slice_count * round($slice_pitch * $dbu)}] $slice_bottom $right [expr {$slice_bottom + 334 * $row_height}]]
lappend keepouts [list "the slice area" $slice_area]
puts [format "check_spares: core %s x %s um, %d macro halos, slice area x %s to %s, y %s to %s" \
    [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]] $macros \
    [microns [lindex $slice_area 0]] [microns [lindex $slice_area 2]] [microns [lindex $slice_area 1]] [microns [lindex $slice_area 3]]]

# Walk the half-pitch lattice for the planned points
# Base points have an odd column and row, centre points an even column
# and row inside a dense region. Coordinates stay in database units.
set half [expr {round($spare_pitch * $dbu / 2.0)}]
set reach_x [expr {round([lindex $spare_footprint 0] * $dbu)}]
set reach_y [expr {round([lindex $spare_footprint 1] * $dbu)}]
set regions [lmap region $spare_dense_regions { lmap value [lrange $region 1 4] { expr {round($value * $dbu)} } }]
set planned_points {}
set base_points 0
set centre_points 0
for {set column 0} {$left + $column * $half <= $right} {incr column} {
    for {set row 0} {$bottom + $row * $half <= $top} {incr row} {
        if {($column + $row) % 2} continue
        set x [expr {$left + $column * $half}]
        set y [expr {$bottom + $row * $half}]
        if {$column % 2 == 0} {
            set dense 0
            foreach region $regions {
                lassign $region x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set dense 1 }
            }
            if {!$dense} continue
        }
        set footprint [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
        lassign $footprint x0 y0 x1 y1
        if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} continue
        set clear 1
        foreach keepout $keepouts {
            if {[overlaps $footprint [lindex $keepout 1]]} { set clear 0; break }
        }
        if {!$clear} continue
        dict set planned_points [format "spare_%02d_%02d" $column $row] $footprint
        if {$column % 2} {
            incr base_points
        } else {
            incr centre_points
        }
    }
}
set planned_groups [dict size $planned_points]
puts "check_spares: $planned_groups grid points in the plan, $base_points base and $centre_points centre"
if {$planned_groups == 0} {
    error "check_spares: the plan gives no grid points, so there is nothing to check"
}

# List the planned cells of a group
set kinds [dict create tie [list $spare_tie 2]]
foreach entry $spare_cells {
    lassign $entry kind master count
    dict set kinds $kind [list $master $count]
}
set planned_masters {}
dict for {kind entry} $kinds {
    lassign $entry master count
    dict incr planned_masters $master [expr {$count * $planned_groups}]
}

# Sort the spare instances by group
set found_masters {}
set unknown {}
set spares {}
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    dict incr found_masters $master
    if {![regexp {^(spare_[0-9]{2,}_[0-9]{2,})_([a-z0-9]+)_([0-9]+)$} $name -> prefix kind index]} {
        lappend unknown "$name ($master) does not follow spare_COLUMN_ROW_KIND_N"
        continue
    }
    if {![dict exists $kinds $kind] || $index >= [lindex [dict get $kinds $kind] 1]} {
        lappend unknown "$name ($master) is not a cell of the plan"
        continue
    }
    if {$master ne [lindex [dict get $kinds $kind] 0]} {
        lappend unknown "$name is $master, not [lindex [dict get $kinds $kind] 0]"
        continue
    }
    lappend spares [list $inst $prefix $kind $index]
    dict lappend groups $prefix $inst
}

# Check the count of each master
set master_faults $unknown
foreach master [lsort -unique [concat [dict keys $planned_masters] [dict keys $found_masters]]] {
    set planned [expr {[dict exists $planned_masters $master] ? [dict get $planned_masters $master] : 0}]
    set found [expr {[dict exists $found_masters $master] ? [dict get $found_masters $master] : 0}]
    if {$found != $planned} {
        lappend master_faults "$master: $found spare instances, $planned planned"
    }
}
set spare_instances [tcl::mathop::+ 0 {*}[dict values $found_masters]]
report_rule masters "[dict size $planned_masters] masters, $spare_instances spare instances, [llength $unknown] unknown" $master_faults

# Check every planned group and its footprint
set group_faults {}
set complete 0
dict for {prefix footprint} $planned_points {
    set before [llength $group_faults]
    dict for {kind entry} $kinds {
        for {set i 0} {$i < [lindex $entry 1]} {incr i} {
            set inst [$block findInst ${prefix}_${kind}_$i]
            if {$inst eq "NULL"} {
                lappend group_faults "${prefix}_${kind}_$i is missing"
                continue
            }
            lassign [box_of $inst] x0 y0 x1 y1
            lassign $footprint u0 v0 u1 v1
            if {$x0 < $u0 || $y0 < $v0 || $x1 > $u1 || $y1 > $v1} {
                lappend group_faults "${prefix}_${kind}_$i at ([microns $x0], [microns $y0]) lies outside its footprint\
                    ([microns $u0], [microns $v0]) to ([microns $u1], [microns $v1])"
            }
        }
    }
    if {[llength $group_faults] == $before} { incr complete }
}
set extra 0
foreach prefix [lsort [dict keys $groups]] {
    if {![dict exists $planned_points $prefix]} {
        incr extra
        lappend group_faults "group $prefix sits at a point that the plan leaves out"
    }
}
report_rule groups "$complete of $planned_groups planned groups complete in their footprints, $extra off the plan" $group_faults

# Check that every input is tied and every flop clocked
set input_faults {}
set tied 0
set clocked 0
set tie_nets {}
foreach spare $spares {
    lassign $spare inst prefix kind index
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$kind eq "tie"} {
            set expected ${prefix}_low_$index
            dict set tie_nets $expected $prefix
            if {$net_name ne $expected} { lappend input_faults "$name/$pin drives $net_name, not $expected" }
            continue
        }
        if {[$mterm getIoType] ne "INPUT"} continue
        if {$kind eq "flop" && $pin eq "CLK"} {
            set source [net_source $net]
            if {$source in {{port clk} {port reg_clk}}} {
                incr clocked
            } else {
                lappend input_faults "$name/CLK is on $net_name, which comes from [source_name $source], not from clk or reg_clk through buffers"
            }
            continue
        }
        set expected ${prefix}_low_[expr {$kind in {flop icg} ? 1 : 0}]
        if {$net_name eq $expected} {
            incr tied
        } else {
            lappend input_faults "$name/$pin is on $net_name, not $expected"
        }
    }
}

# Check that each tie net holds its own group's pins alone
foreach prefix [dict keys $groups] {
    foreach index {0 1} {
        set net_name ${prefix}_low_$index
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend input_faults "tie net $net_name is missing"
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend input_faults "tie net $net_name reaches the port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            set other [[$iterm getInst] getName]
            if {![string match ${prefix}_* $other]} {
                lappend input_faults "tie net $net_name reaches $other/[[$iterm getMTerm] getName] outside its group"
            }
        }
    }
}
report_rule inputs "$tied input pins on their group's tie nets, $clocked flop clocks on clk or reg_clk" $input_faults

# Check that every output is open or alone on its net
set output_faults {}
set open 0
set alone 0
foreach spare $spares {
    lassign $spare inst prefix kind
    if {$kind eq "tie"} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open
            continue
        }
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others == 0} {
            incr alone
        } else {
            lappend output_faults "[$inst getName]/[$mterm getName] is on [$net getName] with $others other terminals"
        }
    }
}
report_rule outputs "$open outputs open, $alone alone on a net" $output_faults

# Check the placement status
set status_faults {}
set statuses {}
foreach spare $spares {
    set inst [lindex $spare 0]
    set status [$inst getPlacementStatus]
    dict incr statuses $status
    if {$status ni {FIRM FIXED LOCKED}} {
        lappend status_faults "[$inst getName] is $status"
    }
}
report_rule placement [join [lmap {status count} $statuses { list $count $status }] ", "] $status_faults

# Check dont_touch, set on all but the flops
set touch_faults {}
set marked 0
foreach spare $spares {
    lassign $spare inst prefix kind
    set wanted [expr {$kind ne "flop"}]
    if {[$inst isDoNotTouch] != $wanted} {
        lappend touch_faults "[$inst getName] has dont_touch [expr {$wanted ? "unset" : "set"}]"
    } elseif {$wanted} {
        incr marked
    }
}
set marked_nets 0
foreach net_name [lsort [dict keys $tie_nets]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[$net isDoNotTouch]} {
        incr marked_nets
    } else {
        lappend touch_faults "tie net $net_name has dont_touch unset"
    }
}
report_rule dont_touch "$marked cells and $marked_nets tie nets marked, flops unmarked" $touch_faults

# Check the macro halos and the slice area
set keepout_faults {}
foreach spare $spares {
    set inst [lindex $spare 0]
    set box [box_of $inst]
    foreach keepout $keepouts {
        lassign $keepout what area
        if {[overlaps $box $area]} {
            lappend keepout_faults "[$inst getName] at ([microns [lindex $box 0]], [microns [lindex $box 1]]) lies in\
                [expr {$what eq "the slice area" ? $what : "the halo of $what"}]"
        }
    }
}
report_rule keep-outs "[llength $spares] cells against $macros macro halos and the slice area" $keepout_faults

# Check that no spare flop is on a scan chain
# A spare flop's SI and SE must come from its tie cell, and its QN may
# reach no scan input, so no chain can run through it.
set scan_faults {}
set flops 0
set off_chain 0
foreach spare $spares {
    lassign $spare inst prefix kind
    if {$kind ne "flop"} continue
    incr flops
    set before [llength $scan_faults]
    foreach pin {SI SE} {
        set source [net_source [[$inst findITerm $pin] getNet] 1]
        lassign $source source_kind driver
        if {$source_kind ne "cell" || [[$driver getMaster] getName] ne $spare_tie} {
            lappend scan_faults "[$inst getName]/$pin comes from [source_name $source], not from a tie cell"
        }
    }
    set net [[$inst findITerm QN] getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $loads {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend scan_faults "[$inst getName]/QN drives [[$iterm getInst] getName]/SI"
        }
    }
    if {[llength $scan_faults] == $before} { incr off_chain }
}
report_rule scan "$off_chain of $flops spare flops off the chains, SI and SE from a tie cell" $scan_faults

# Report the totals
set area 0.0
foreach spare $spares {
    set master [[lindex $spare 0] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
puts [format "check_spares: %d groups, %d cells, %.1f um2 of spare cells, %.2f%% of the core area of %.1f um2" \
    [dict size $groups] [llength $spares] $area [expr {100.0 * $area / $core_area}] $core_area]
if {[llength $failed_rules]} {
    puts "check_spares: FAIL on [llength $failed_rules] of $rule_count rules: [join $failed_rules {, }]"
    exit 1
}
puts "check_spares: PASS on $rule_count rules"
