# Clock sinks on branch nets

# The tree builder leaves a few registers on a branch net, beside the leaf
# buffers that the net drives. Such a net spans its whole branch, so a
# register at its far end sees the slow edge of a long wire: in run 14 three
# such pins were over the 60 ps clock slew limit at TT (worst 93.3 ps). Each
# of them is moved to the nearest leaf net of the same branch, which carries
# the same clock and gating.
namespace eval eco_clock {}

# Whether an instance is a buffer or inverter of the clock tree
proc eco_clock::is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

# Whether a tree cell is a dummy load: an inverter or buffer whose output
# drives nothing, which the tree builder adds to balance a net's load
proc eco_clock::is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 1 }
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { return 0 }
        }
        return [expr {[llength [$net getBTerms]] == 0}]
    }
    return 1
}

# The register clock pins and tree buffers that a net drives
# Dummy loads count as neither, so that a net of registers and dummy loads
# is a leaf. In run 24 the leaf clknet_4_6_0_u_temporal/stream_clk held
# nine registers over 74 um and one dummy load (clkload207); the dummy load
# made it count as a branch net with one buffer, so it was neither split
# nor a branch whose registers are moved. Seven of its registers read 63.8
# to 65.9 ps of clock slew at TT, the only register clock pins of the block
# over the specification's 60 ps.
proc eco_clock::loads {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            if {![is_dummy_load $inst]} { lappend buffers $inst }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}

# Whether a buffer's output net is a leaf: registers only, no tree cell
proc eco_clock::leaf_net {buffer} {
    foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [loads $net] sinks buffers
        if {[llength $sinks] > 0 && [llength $buffers] == 0} { return $net }
    }
    return ""
}

# Move every register on a branch net to the nearest leaf net of its branch
# A branch net is one that drives at least min_buffers tree cells. The pins
# are moved in the database, whose callbacks keep the timer's netlist in
# step; the timer's own disconnect_pin took the database's escaped names
# for patterns, matched nothing and raised no error. Returns the moved
# clock pins.
proc eco_clock::move_branch_sinks {min_buffers} {
    set moved {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        lassign [loads $net] sinks buffers
        if {[llength $buffers] < $min_buffers || [llength $sinks] == 0} continue

        # Collect the leaf nets of the branch
        set leaves {}
        foreach buffer $buffers {
            set leaf [leaf_net $buffer]
            if {$leaf ne ""} { lappend leaves [list $buffer $leaf] }
        }
        if {![llength $leaves]} {
            puts "eco_clock: [$net getName] has [llength $sinks] registers but no leaf net to move them to"
            continue
        }

        # Reconnect each register to the leaf whose buffer is nearest
        foreach iterm $sinks {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set best ""
            set best_distance 0
            foreach entry $leaves {
                lassign $entry buffer leaf
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $entry
                    set best_distance $distance
                }
            }
            lassign $best buffer leaf
            set pin_name "[$inst getName]/CLK"
            $iterm disconnect
            $iterm connect $leaf
            if {[$iterm getNet] ne $leaf} {
                error "eco_clock: $pin_name is not on [$leaf getName] after the move"
            }
            puts [format "eco_clock: %s moved from %s to %s (leaf buffer %.1f um away)" \
                $pin_name [$net getName] [$leaf getName] [expr {$best_distance / 1000.0}]]
            lappend moved $pin_name
        }
    }
    puts "eco_clock: [llength $moved] registers moved from branch nets to leaf nets"
    return $moved
}

# A clock pin's place: the centre of its shapes, else its cell's origin
proc eco_clock::pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Split each long leaf net between its buffer and a copy of it
# Leaves that the tree builder makes below a clock gate, and leaves of
# sliced registers, can span far more than the clustering diameter. The
# loads are sorted along the longer side and cut where the longer of the
# two parts is shortest, which parts a far register from the rest. The
# second part goes to a copy of the leaf buffer on the same branch net, so
# both parts keep the depth and the buffer type of the tree, and each buffer
# is put at its part's centre for the placer to legalize. Returns the split
# nets.
proc eco_clock::split_long_leaves {max_span} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Collect the leaf nets over the span, with their buffer
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        lassign [loads $net] sinks buffers
        if {[llength $buffers] > 0 || [llength $sinks] < 2} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_tree_cell $driver]} continue
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [pin_place $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {($width + $height) > $max_span * $dbu} {
            lappend long [list $net $driver $sinks [expr {$width >= $height ? 1 : 2}] [expr {double($width + $height) / $dbu}]]
        }
    }

    # Cut each in two behind a copy of its buffer
    set index 0
    set split {}
    foreach entry $long {
        lassign $entry net driver sinks axis span
        set branch ""
        set input_name ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set branch [$iterm getNet]
                set input_name [[$iterm getMTerm] getName]
            }
            if {[$iterm isOutputSignal]} {
                set output_name [[$iterm getMTerm] getName]
            }
        }
        if {$branch eq "" || $branch eq "NULL"} {
            puts "eco_clock: [$net getName] has no branch net above its buffer, left as it is"
            continue
        }
        set placed {}
        foreach iterm $sinks {
            lappend placed [list $iterm {*}[pin_place $iterm]]
        }
        set placed [lsort -integer -index $axis $placed]
        set coords [lmap item $placed {lindex $item $axis}]
        set last [expr {[llength $coords] - 1}]
        set cut 0
        set best ""
        for {set i 0} {$i < $last} {incr i} {
            set longer [expr {max([lindex $coords $i] - [lindex $coords 0], [lindex $coords $last] - [lindex $coords [expr {$i + 1}]])}]
            if {$best eq "" || $longer < $best} {
                set best $longer
                set cut $i
            }
        }
        set halves [list [lrange $placed 0 $cut] [lrange $placed [expr {$cut + 1}] end]]

        # Make the copy and its net
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
        set copy_net [odb::dbNet_create $block clknet_split_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm $input_name] connect $branch
        [$copy findITerm $output_name] connect $copy_net
        foreach item [lindex $halves 1] {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $copy_net
        }

        # Put each buffer at its part's centre
        foreach buffer [list $driver $copy] group $halves {
            set sx 0
            set sy 0
            foreach item $group {
                incr sx [lindex $item 1]
                incr sy [lindex $item 2]
            }
            set count [llength $group]
            $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
            $buffer setPlacementStatus PLACED
        }
        puts [format "eco_clock: %s (%d loads over %.1f um) split with clkbuf_split_%d" \
            [$net getName] [llength $sinks] $span $index]
        lappend split [$net getName]
        incr index
    }
    puts "eco_clock: [llength $split] leaf nets over $max_span um split in two"

    # Report the longest leaf that is left
    set longest 0.0
    set longest_name ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        lassign [loads $net] sinks buffers
        if {[llength $buffers] > 0 || [llength $sinks] < 2} continue
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [pin_place $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$span > $longest} {
            set longest $span
            set longest_name [$net getName]
        }
    }
    puts [format "eco_clock: longest leaf left %s, registers over %.1f um" $longest_name $longest]
    return $split
}
