# Cell ECO on the routed block

# Source this file once a session, since it clears what start noted.
namespace eval eco_cells {
    variable places [dict create]
    variable pins [dict create]
    variable touched {}
    variable wired [dict create]
    variable new_cells {}
    variable changed_cells {}
}

# A name as a pattern that matches it alone
# Bus bits such as q[28] would otherwise read as a bracket expression.
proc eco_cells::exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Every cell's place, orientation, master and status
proc eco_cells::cell_places {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $result
}

# Every signal net's pins, sorted
proc eco_cells::net_pins {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set result [$net getName] [lsort $names]
    }
    return $result
}

# Note every cell and net, and open incremental global routing
# Call it after the threshold-voltage swaps and before the first edit.
proc eco_cells::start {} {
    variable places
    variable pins

    # Note cells, connections and the nets that have wires
    set places [cell_places]
    set pins [net_pins]
    variable wired [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set wired [$net getName] 1
        }
    }
    puts "eco_cells: noted [dict size $places] cells and [dict size $pins] nets"

    # Open incremental global routing with the global routing stage's settings
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.5
    global_route -start_incremental
}

# Repair hold with buffers on the loaded parasitics
# The scan enable and test mode are left free, as in the flow's other hold
# repairs, so that shift paths are held too.
proc eco_cells::repair_hold {margin buffer_percent} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Put one delay cell in front of a load pin
# repair_timing -hold can leave an endpoint behind (RSZ-0064); a cell of
# its own in front of the pin mends it.
proc eco_cells::delay_pin {pin_name cell name} {
    set pin [get_pins [exact $pin_name]]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    puts "eco_cells: $cell $name in front of $pin_name"
}

# Nets with more than min_loads loads that break the slew limit
# The nets come most violating pins first, each with its count of them.
# The pins are those of vt_eco::slew_violators.
proc eco_cells::wide_slew_nets {min_loads} {
    set counts [dict create]
    foreach name [vt_eco::slew_violators] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [exact $name]]]
        if {$net ne ""} {
            dict incr counts [get_full_name $net]
        }
    }
    set result {}
    dict for {name count} $counts {
        if {[llength [get_pins -of_objects [get_nets [exact $name]] -filter "direction == input"]] > $min_loads} {
            lappend result [list $name $count]
        }
    }
    return [lsort -integer -decreasing -index 1 $result]
}

# Split a net's loads into groups, each behind a buffer of its own
# The loads are sorted along the longer side of their bounding box and cut
# into groups of equal count, and each buffer goes to its group's centre.
proc eco_cells::split_loads {net_name groups cell prefix} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Collect the loads and their places
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [exact $net_name]] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        }
        lappend loads [list $pin $x $y]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]

    # Insert one buffer a group
    set count [llength $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $loads $first $last]
        set x 0.0
        set y 0.0
        foreach load $members {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $members] / $dbu}]
        set y [expr {$y / [llength $members] / $dbu}]
        set name ${prefix}_$group
        insert_buffer -buffer_cell $cell -net [get_nets [exact $net_name]] \
            -load_pins [lmap load $members {lindex $load 0}] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        puts [format "eco_cells: %s %s drives %d loads of %s from (%.1f, %.1f) um" \
            $cell $name [llength $members] $net_name $x $y]
    }
}

# Place new and resized cells with every other cell held
# Unchanged cells are set LOCKED around the placer and get their own
# status back after it; afterwards no unchanged cell may have moved.
proc eco_cells::legalize {} {
    variable places
    variable new_cells
    variable changed_cells
    set block [ord::get_db_block]

    # Lock the unchanged cells
    set locked {}
    set new_cells {}
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            lappend new_cells $name
            continue
        }
        lassign [dict get $places $name] x y orient master status
        if {[[$inst getMaster] getName] ne $master} {
            lappend changed_cells $name
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco_cells: [llength $new_cells] new and [llength $changed_cells] resized cells to place,\
        [llength $locked] placed cells locked"

    # Legalize, and connect the new cells' supply pins
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Check that no unchanged cell moved
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [lsearch -exact $changed_cells $name] >= 0} continue
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
        if {$now ne [dict get $places $name]} {
            puts "eco_cells: $name moved from [dict get $places $name] to $now"
            incr moved
        }
    }
    if {$moved} {
        error "eco_cells: $moved unchanged cells moved or changed status"
    }
    puts "eco_cells: every unchanged cell kept its place, orientation and status"
}

# Every net whose pins changed, or whose cells are new, resized or moved
proc eco_cells::touched_nets {} {
    variable places
    variable pins
    set block [ord::get_db_block]
    set result [dict create]

    # Compare each net's pins
    dict for {name names} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
            dict set result $name 1
        }
    }
    dict for {name names} $pins {
        if {[$block findNet $name] eq "NULL"} {
            puts "eco_cells: net $name removed"
        }
    }

    # Add the nets that lost their wires with their pins unchanged
    # The resizer drops the wires of every net it edits, also of one that
    # it leaves with the pins it had: a hold repair on release 1.2's block
    # left u_commit/_00597_ so, unrouted after the window route.
    variable wired
    dict for {name flag} $wired {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            dict set result $name 1
        }
    }

    # Add the nets of new, resized and moved cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] x y orient master
            if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] eq [list $x $y $orient $master]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set result [$net getName] 1
            }
        }
    }
    return [dict keys $result]
}


# Route the touched nets globally
# Their wires are destroyed first (the resizer has already dropped those of
# the nets it edited), and the global router's incremental mode then routes
# the nets that lost them. more_nets names further nets to route again,
# such as the net of a pin that the detailed router found without an
# access point (DRT-1231). Every touched net must come out with guides.
proc eco_cells::route_globally {report_dir {more_nets {}}} {
    variable touched
    set block [ord::get_db_block]

    # Destroy the touched nets' wires
    set touched [lsort -unique [concat $touched [touched_nets] $more_nets]]
    set destroyed 0
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    set handle [open $report_dir/${::eco_stage}_touched_nets.txt w]
    puts $handle [join $touched \n]
    close $handle
    puts "eco_cells: [llength $touched] touched nets, $destroyed wires destroyed"

    # Close incremental global routing
    global_route -end_incremental -congestion_report_file $report_dir/${::eco_stage}_congestion.rpt
    foreach name $touched {
        set net [$block findNet $name]
        if {[pin_count $net] > 1 && [llength [$net getGuides]] == 0} {
            error "eco_cells: net $name has no global route"
        }
    }
}

# The held nets in the window route's markers that involve a touched net
# The names are returned as the database spells them. Supply nets are left
# out, since their shapes are not routed.
proc eco_cells::marker_nets {report_dir} {
    variable touched
    set block [ord::get_db_block]
    set routed [dict create]
    foreach name $touched {
        dict set routed [plain $name] 1
    }
    set names [dict create]
    foreach net [$block getNets] {
        dict set names [plain [$net getName]] $net
    }
    set result [dict create]
    set handle [open $report_dir/${::eco_stage}_route_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set nets {}
        set involved 0
        foreach source $sources {
            if {![string match net:* $source]} continue
            set name [plain [string range $source 4 end]]
            if {[dict exists $routed $name]} {
                set involved 1
            } else {
                lappend nets $name
            }
        }
        if {!$involved} continue
        foreach name $nets {
            if {![dict exists $names $name]} {
                error "eco_cells: marker net $name is not in the block"
            }
            set net [dict get $names $name]
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set result [$net getName] 1
        }
    }
    close $handle
    return [dict keys $result]
}

proc eco_cells::pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# A net name as the DEF writer prints it, without escapes
proc eco_cells::plain {name} {
    return [string map {\\ {}} $name]
}

# The routing of the named nets in a DEF file, as token lists
# Each list starts at the net's first routing status (ROUTED or FIXED).
proc eco_cells::def_wiring {def_file names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted [plain $name] 1
    }
    set result [dict create]
    set handle [open $def_file]
    set inside 0
    set statement {}
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {!$inside} {
            if {[regexp {^NETS\s+\d+} $line]} {
                set inside 1
            }
            continue
        }
        if {$line eq "END NETS"} {
            break
        }
        append statement " " $line
        if {[string index $line end] ne ";"} continue
        if {![regexp {^\s*-\s+(\S+)} $statement -> name] || ![dict exists $wanted [plain $name]]} {
            set statement {}
            continue
        }
        set name [plain $name]
        set tokens [regexp -all -inline {[()]|[^\s()]+} [string range $statement 0 end-1]]
        set statement {}
        set start -1
        for {set i 2} {$i < [llength $tokens] - 1} {incr i} {
            if {[lindex $tokens $i] eq "+" && [lindex $tokens $i+1] in {ROUTED FIXED COVER NOSHIELD}} {
                set start $i
                break
            }
        }
        if {$start < 0} continue
        set end [llength $tokens]
        for {set i [expr {$start + 3}]} {$i < [llength $tokens] - 1} {incr i} {
            if {[lindex $tokens $i] eq "+" && [lindex $tokens $i+1] ni {ROUTED FIXED COVER NOSHIELD}} {
                set end $i
                break
            }
        }
        dict set result $name [lrange $tokens $start+1 $end-1]
    }
    close $handle
    return $result
}

# Write a net's wire from its DEF routing tokens
# Points, extensions, vias and patches (RECT) are encoded as the DEF
# reader does, every path with the given wire type (ROUTED or FIXED).
proc eco_cells::encode_wiring {net tokens wire_type} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set rule [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x 0
    set y 0
    set count [llength $tokens]
    set i 0
    while {$i < $count} {
        set token [lindex $tokens $i]
        switch -- $token {
            ROUTED - FIXED - COVER - NOSHIELD - NEW {
                set layer [$tech findLayer [lindex $tokens $i+1]]
                if {$layer eq "NULL"} {
                    error "eco_cells: net $name: unknown layer [lindex $tokens $i+1]"
                }
                # A net with a non-default rule takes it on every path not marked TAPER
                if {$rule ne "NULL" && [lindex $tokens $i+2] ne "TAPER"} {
                    $encoder newPath $layer $wire_type [$rule getLayerRule $layer]
                } else {
                    $encoder newPath $layer $wire_type
                }
                incr i 2
            }
            ( {
                set close [lsearch -start $i $tokens )]
                set values [lrange $tokens $i+1 $close-1]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } elseif {[llength $values] == 2} {
                    $encoder addPoint $x $y
                } else {
                    error "eco_cells: net $name: point with [llength $values] values"
                }
                set i [expr {$close + 1}]
            }
            RECT {
                if {[lindex $tokens $i+1] ne "(" || [lindex $tokens $i+6] ne ")"} {
                    error "eco_cells: net $name: malformed RECT"
                }
                $encoder addRect {*}[lrange $tokens $i+2 $i+5]
                incr i 7
            }
            TAPER {
                incr i
            }
            MASK - STYLE - TAPERRULE - VIRTUAL {
                error "eco_cells: net $name: $token in its routing is not handled"
            }
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        error "eco_cells: net $name: via $token is in neither the technology nor the block"
                    }
                    $encoder addVia $via
                }
                incr i
            }
        }
    }
    $encoder end
}

# Route the touched nets in detail, in a window of the block
# The detailed router runs in a session of its own (flow/eco_route.tcl) on
# a copy of the block cut down to the touched nets' surroundings, where
# every other net keeps its wires as FIXED. Only the touched nets' new
# wires come back into this block, so no other net's wires can change.
# Routed on the whole block, the router first reads pin access for every
# cell and then sweeps the whole die in each of its first iterations: on
# run 12's block pin access took 25 minutes, and the first iteration had
# reached 20% of the die 46 minutes later.
# A pin that the router finds without an access point (DRT-1231) stops it.
# That pin's net then loses its wires as well, is routed globally again
# with the touched nets, and the router runs again.
proc eco_cells::route_in_detail {report_dir threads {attempts 3}} {
    global flow_dir
    variable touched
    variable new_cells
    variable changed_cells
    set block [ord::get_db_block]
    set window_def $flow_dir/${::eco_stage}_window.def
    set handle [open $report_dir/${::eco_stage}_cells.txt w]
    puts $handle [join [concat $new_cells $changed_cells] \n]
    close $handle
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {

        # Route in a session of its own
        write_db $flow_dir/${::eco_stage}_placed.odb
        set log $flow_dir/${::eco_stage}_route_$attempt.log
        puts "eco_cells: detailed routing of [llength $touched] nets, attempt $attempt, log $log"
        file delete $window_def
        set failed [catch {
            exec env ECO_ROUTE_DB=$flow_dir/${::eco_stage}_placed.odb \
                ECO_ROUTE_NETS=$report_dir/${::eco_stage}_touched_nets.txt \
                ECO_ROUTE_CELLS=$report_dir/${::eco_stage}_cells.txt \
                ECO_ROUTE_DEF=$window_def ECO_ROUTE_REPORTS=$report_dir ECO_ROUTE_STAGE=$::eco_stage \
                /usr/bin/time -f "eco_route: %e s, %M kB peak" \
                openroad -threads $threads -no_init -exit flow/eco_route.tcl |& tee $log >@ stdout
        } message]
        if {!$failed} {
            # Markers between a routed net and a held one: the held nets
            # are routed again with the touched nets, since the router
            # cannot move a held wire out of a new pin's way.
            set blockers [marker_nets $report_dir]
            if {![llength $blockers] || $attempt == $attempts} {
                break
            }
            puts "eco_cells: [llength $blockers] held nets share markers with the routed nets; they are routed again with them"
            global_route -start_incremental
            route_globally $report_dir $blockers
            continue
        }

        # Find the pin without access
        if {![file exists $log]} {
            error "eco_cells: the window route did not start: $message"
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
            error "eco_cells: the window route failed ($message); see $log"
        }
        if {[string match PIN/* $pin_name]} {
            set net [[$block findBTerm [string range $pin_name 4 end]] getNet]
        } else {
            set net [[$block findITerm $pin_name] getNet]
        }
        set net_name [$net getName]
        if {$net_name in $touched} {
            error "eco_cells: DRT-1231 at $pin_name of touched net $net_name; see $log"
        }
        puts "eco_cells: DRT-1231 at $pin_name of untouched net $net_name; it is routed again with the touched nets"
        global_route -start_incremental
        route_globally $report_dir [list $net_name]
    }
    if {$failed} {
        error "eco_cells: the window route failed $attempts times"
    }

    # Write the new wires into the block
    set wiring [def_wiring $window_def $touched]
    set written 0
    foreach name $touched {
        set net [$block findNet $name]
        if {![dict exists $wiring [plain $name]]} {
            if {[pin_count $net] > 1} {
                error "eco_cells: $window_def has no wires for net $name"
            }
            continue
        }
        encode_wiring $net [dict get $wiring [plain $name]] ROUTED
        incr written
    }
    puts "eco_cells: wires of $written touched nets written into the block"
}
