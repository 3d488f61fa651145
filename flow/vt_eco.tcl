# Threshold-voltage swaps on a routed block
#
# In the ASAP7 library a cell of one function and drive comes in three
# threshold voltages (R, L and SL, slowest to fastest) with the same outline
# and the same pin shapes; only the implant differs. Swapping between them
# therefore changes no wire, and a routed block stays routed. These
# procedures repair setup, hold and slew by such swaps alone, on whatever
# parasitics are loaded, and check every swap against the other checks
# through the same cell before keeping it. Each pair of masters is compared
# (outline, site, every pin's and every obstruction's shapes) before the
# first swap between them, the implant layers RVT, LVT and SLVT taken as
# one, and a pair that differs in anything else is never used.

namespace eval vt_eco {
    variable order {R L SL}
    variable layout_cache [dict create]
    variable swaps 0
    variable rejected 0
    variable log {}
}

# The flavour of a master, or "" for cells outside the three libraries
proc vt_eco::flavour {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        return $flavour
    }
    return ""
}

# The master one step faster (+1) or slower (-1), or "" at the end of the range
proc vt_eco::neighbour {master_name step} {
    variable order
    set flavour [flavour $master_name]
    if {$flavour eq ""} {
        return ""
    }
    set index [expr {[lsearch -exact $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_[lindex $order $index]" name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    return $name
}

# Every shape of a master, by layer, pin and obstruction
proc vt_eco::shapes {master} {
    set result [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend result [list [$mterm getName] [lsort $boxes]]
    }
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        # The implant of the threshold voltage is the one layer meant to differ
        regsub {^(R|L|SL)VT([NP])$} $layer_name {VT\2} layer_name
        lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend result [lsort $boxes]
    return [lsort $result]
}

proc vt_eco::same_layout {name_a name_b} {
    variable layout_cache
    set key [lsort [list $name_a $name_b]]
    if {![dict exists $layout_cache $key]} {
        set db [ord::get_db]
        dict set layout_cache $key [expr {[shapes [$db findMaster $name_a]] eq [shapes [$db findMaster $name_b]]}]
        if {![dict get $layout_cache $key]} {
            puts "vt_eco: $name_a and $name_b differ in layout; no swaps between them"
        }
    }
    return [dict get $layout_cache $key]
}

proc vt_eco::swap {inst master_name} {
    variable log
    set db_inst [sta::sta_to_db_inst $inst]
    lappend log [list [$db_inst getName] [[$db_inst getMaster] getName] $master_name]
    $db_inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Write every swap, undone ones included, in order
proc vt_eco::write_log {file_name} {
    variable log
    set stream [open $file_name w]
    foreach entry $log {
        puts $stream [join $entry " "]
    }
    close $stream
}

proc vt_eco::master_of {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

# A slack that comparisons can use: NaN, which an unconstrained or
# odd check can give, is not one
proc vt_eco::usable {slack} {
    return [expr {[string is double -strict $slack] && ![string match -nocase "*nan*" $slack]}]
}

proc vt_eco::output_pins {inst} {
    return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

# The worst slack over an instance's output pins
proc vt_eco::output_slack {inst which} {
    set worst 1e30
    foreach pin [output_pins $inst] {
        set slack [get_property $pin $which]
        if {[usable $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The cells of a path's data part, endpoint first, by name
# The walk stops at the launching register's clock pin or at a port, so
# the clock tree is never touched. Each cell comes with its stage delay.
# It takes the path's pins by name: path objects do not survive a timing
# update, which any property query may start, so every path is first
# turned into names (failing_paths) and only then queried.
proc vt_eco::path_cells {pin_names} {
    set cells {}
    set seen [dict create]
    set count [llength $pin_names]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $pin_names $i]
        if {[string first / $name] < 0} {
            break
        }
        set pin [sta::find_pin $name]
        if {[get_property $pin is_register_clock]} {
            break
        }
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $inst]
        if {[dict exists $seen $inst_name]} {
            continue
        }
        dict set seen $inst_name 1
        set delay 0.0
        if {$i + 1 < $count} {
            set before [lindex $pin_names [expr {$i + 1}]]
            if {[string first / $before] >= 0} {
                set delay [expr {[get_property $pin arrival_max_rise] - [get_property [sta::find_pin $before] arrival_max_rise]}]
            }
        }
        lappend cells [list $inst_name $delay]
    }
    return $cells
}

# Each failing path as its endpoint's name and its cells
# All path objects are read to names before anything else is asked of the
# timer.
proc vt_eco::failing_paths {delay margin} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set named {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        set path [$path_end path]
        set endpoint [get_full_name [$path pin]]
        set pin_names {}
        foreach pin [$path pins] {
            lappend pin_names [get_full_name $pin]
        }
        if {[lindex $pin_names 0] ne $endpoint} {
            error "vt_eco: the path to $endpoint does not list its pins endpoint first"
        }
        lappend named [list $endpoint $pin_names]
    }
    set result {}
    foreach entry $named {
        lassign $entry endpoint pin_names
        lappend result [list $endpoint [path_cells $pin_names]]
    }
    return $result
}

# Try one swap; keep it only if the endpoint's slack improves and the
# other check through the cell keeps its floor
proc vt_eco::try_swap {inst_name step endpoint_name check floor} {
    variable swaps
    variable rejected
    set inst [sta::find_instance $inst_name]
    set endpoint [sta::find_pin $endpoint_name]
    set old [master_of $inst]
    set new [neighbour $old $step]
    if {$new eq "" || ![same_layout $old $new]} {
        return 0
    }
    set which [expr {$check eq "slack_max" ? "slack_max" : "slack_min"}]
    set other [expr {$check eq "slack_max" ? "slack_min" : "slack_max"}]
    set before [get_property $endpoint $which]
    set other_before [output_slack $inst $other]
    swap $inst $new
    set after [get_property $endpoint $which]
    set other_after [output_slack $inst $other]
    if {![usable $before] || ![usable $after] || $after <= $before
            || ($other_after < $floor && $other_after < $other_before)} {
        swap $inst $old
        incr rejected
        return 0
    }
    incr swaps
    return 1
}

# Setup: cells on failing paths one step faster, longest stage first,
# until each endpoint meets the margin; hold through each cell keeps
# hold_floor or what it had
proc vt_eco::repair_setup {margin hold_floor {rounds 6}} {
    variable swaps
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [failing_paths max $margin]
        puts [format "vt_eco: setup round %d, %d endpoints under %.1f ps" $round [llength $paths] $margin]
        if {[llength $paths] == 0} {
            return
        }
        set start $swaps
        foreach entry $paths {
            lassign $entry endpoint cells
            foreach cell [lsort -real -decreasing -index 1 $cells] {
                if {[get_property [sta::find_pin $endpoint] slack_max] >= $margin} {
                    break
                }
                set inst [lindex $cell 0]
                while {[try_swap $inst 1 $endpoint slack_max $hold_floor]} {
                    if {[get_property [sta::find_pin $endpoint] slack_max] >= $margin} {
                        break
                    }
                }
            }
        }
        if {$swaps == $start} {
            return
        }
    }
}

# Hold: cells on failing paths one step slower, most setup room first,
# until each endpoint meets the margin; setup through each cell keeps
# setup_floor or what it had
proc vt_eco::repair_hold {margin setup_floor {rounds 6}} {
    variable swaps
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [failing_paths min $margin]
        puts [format "vt_eco: hold round %d, %d endpoints under %.1f ps" $round [llength $paths] $margin]
        if {[llength $paths] == 0} {
            return
        }
        set start $swaps
        foreach entry $paths {
            lassign $entry endpoint cells
            set ranked {}
            foreach cell $cells {
                set inst [lindex $cell 0]
                lappend ranked [list $inst [output_slack [sta::find_instance $inst] slack_max]]
            }
            foreach cell [lsort -real -decreasing -index 1 $ranked] {
                if {[get_property [sta::find_pin $endpoint] slack_min] >= $margin} {
                    break
                }
                set inst [lindex $cell 0]
                while {[try_swap $inst -1 $endpoint slack_min $setup_floor]} {
                    if {[get_property [sta::find_pin $endpoint] slack_min] >= $margin} {
                        break
                    }
                }
            }
        }
        if {$swaps == $start} {
            return
        }
    }
}

# Slew: the driver of each pin over its limit one step faster, while hold
# through it keeps hold_floor or what it had; clock tree cells are left
# alone
proc vt_eco::slew_violators {} {
    set text [sta::redirect_string_begin]
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 3]] && [lindex $line 3] < 0} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

proc vt_eco::repair_slew {hold_floor {rounds 3}} {
    variable swaps
    variable rejected
    for {set round 1} {$round <= $rounds} {incr round} {
        set names [slew_violators]
        puts "vt_eco: slew round $round, [llength $names] pins over their limit"
        if {[llength $names] == 0} {
            return
        }
        set start $swaps
        set drivers {}
        foreach name $names {
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            # The clock tree is left alone
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[sta::is_clock $driver]} continue
                lappend drivers [get_full_name [get_cells -of_objects $driver]]
            }
        }
        foreach name [lsort -unique $drivers] {
            set inst [sta::find_instance $name]
            set old [master_of $inst]
            set new [neighbour $old 1]
            if {$new eq "" || ![same_layout $old $new]} {
                continue
            }
            set hold_before [output_slack $inst slack_min]
            set setup_before [output_slack $inst slack_max]
            swap $inst $new
            set hold_after [output_slack $inst slack_min]
            set setup_after [output_slack $inst slack_max]
            if {($hold_after < $hold_floor && $hold_after < $hold_before) || $setup_after < min(0.0, $setup_before)} {
                swap $inst $old
                incr rejected
            } else {
                incr swaps
            }
        }
        if {$swaps == $start} {
            return
        }
    }
}

# SRAM clock leads
# Each SRAM's clock comes through a branch buffer of its own
# (sram_clock_buffer_*, flow/cts_branch.tcl), whose feed was chosen on
# placement estimates. On routed parasitics the leads move by up to 20 ps,
# so the branch buffer takes the flavour that brings the SRAM's clock
# nearest lead ps ahead of the registers' mean at the slow corner while
# the slow lead stays within slow_band and the fast lead at least
# fast_least. A buffer with no flavour in the band keeps the one that
# misses it least. The branch buffer drives the SRAM's clock pin alone, so
# no register's clock moves.
proc vt_eco::clock_arrival_at {pin corner} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        error "vt_eco: no clk arrival at [get_full_name $pin] at the $corner corner"
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc vt_eco::tune_sram_branches {lead slow_band fast_least} {
    variable swaps
    lassign $slow_band low high
    set slow_mean [mean_clock_arrival clk slow]
    set fast_mean [mean_clock_arrival clk fast]
    puts [format "vt_eco: clk registers' mean arrival %.1f ps slow, %.1f ps fast" $slow_mean $fast_mean]
    set buffers [get_cells -quiet sram_clock_buffer_*]
    if {[llength $buffers] == 0} {
        error "vt_eco: no SRAM branch buffers found"
    }
    foreach buffer $buffers {
        set name [get_full_name $buffer]
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] != 1} {
            error "vt_eco: $name drives [llength $loads] pins, not one SRAM clock pin"
        }
        set sram_pin [lindex $loads 0]
        set original [master_of $buffer]
        set choices {}
        foreach flavour {R L SL} {
            regsub {_ASAP7_75t_(L|R|SL)$} $original "_ASAP7_75t_$flavour" candidate
            if {[[ord::get_db] findMaster $candidate] eq "NULL" || ![same_layout $original $candidate]} continue
            swap $buffer $candidate
            set slow_lead [expr {$slow_mean - [clock_arrival_at $sram_pin slow]}]
            set fast_lead [expr {$fast_mean - [clock_arrival_at $sram_pin fast]}]
            set miss [expr {max(0.0, $low - $slow_lead) + max(0.0, $slow_lead - $high) + max(0.0, $fast_least - $fast_lead)}]
            lappend choices [list $candidate $miss [expr {abs($slow_lead - $lead)}] $slow_lead $fast_lead]
        }
        set best [lindex [lsort -real -index 1 [lsort -real -index 2 $choices]] 0]
        lassign $best chosen miss off slow_lead fast_lead
        swap $buffer $chosen
        if {$chosen ne $original} {
            incr swaps
        }
        puts [format "vt_eco: %s for %s: %s, %.1f ps ahead slow, %.1f ps fast%s" $name [get_full_name [get_cells -of_objects $sram_pin]] \
            $chosen $slow_lead $fast_lead [expr {$miss > 0 ? [format ", %.1f ps outside the band" $miss] : ""}]]
    }
}
