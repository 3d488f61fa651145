# Scan insertion

# Return the output pin that drives a net: a port name or an instance pin
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

# Return the clock port that reaches a flop through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} {
            return $driver
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Return the flops that a net reaches through buffers and inverters
proc flops_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend found {*}[flops_behind [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Return the two stages of every reset synchronizer
# The first stage is the flop behind a reset pin, the second the flop
# behind the first.
proc reset_synchronizers {block} {
    set found {}
    foreach port {rst_n reg_rst_n} {
        foreach first [flops_behind [[$block findBTerm $port] getNet]] {
            lappend found $first
            lappend found {*}[flops_behind [[$first findITerm QN] getNet]]
        }
    }
    return $found
}

# Swap every flop but the reset synchronizers for its scan twin
# The scan input stays open until the chains are stitched after placement.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set keep [lmap inst [reset_synchronizers $block] { $inst getName }]
    puts "scan: reset synchronizer flops left out: [llength $keep]"
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF} $master]} continue
        if {[lsearch -exact $keep [$inst getName]] >= 0} continue
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
            error "scan: $master ([$inst getName]) has no scan twin"
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: flops swapped: $swapped"
}

# Stitch the scan flops by location into 16 chains
# Chains 0 to 14 take the clk flops in 15 strips from west to east, chain
# 15 takes the reg_clk flops. Each chain runs down the west half of its
# strip and back up the east half, or the other way for a chain whose pins
# are on the south edge. Because SDFH has only QN, every chain inverts.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

    # Sort the scan flops by clock
    set domains {clk {} reg_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source $inst]
        if {![dict exists $domains $source]} {
            error "scan: [$inst getName] is clocked from '$source'"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $source [list $x $y $inst]
    }

    # Split the clk flops into strips of equal count
    set core [lsort -integer -index 0 [dict get $domains clk]]
    set total [llength $core]
    set chains {}
    for {set chain 0} {$chain < 15} {incr chain} {
        set first [expr {$chain * $total / 15}]
        set last [expr {($chain + 1) * $total / 15 - 1}]
        lappend chains [lrange $core $first $last] north
    }
    lappend chains [lsort -integer -index 0 [dict get $domains reg_clk]] south

    set chain 0
    foreach {flops side} $chains {
        if {![llength $flops]} {
            error "scan: chain $chain has no flops"
        }

        # Order the strip as a loop that starts and ends at its pins
        set half [expr {[llength $flops] / 2}]
        set west [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 1 [lrange $flops $half end]]
        if {$side eq "north"} {
            set ordered [concat [lreverse $west] $east]
        } else {
            set ordered [concat $west [lreverse $east]]
        }

        # Buffer the scan input unless the port already has its buffer
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set port_loads [$net getITerms]
        if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
        } else {
            set buffer [odb::dbInst_create $block $scan_buffer "scan_in_buffer_$chain"]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_in_net_$chain"]
            [$buffer findITerm Y] connect $net
            lassign [lindex $ordered 0] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }

        # Connect each scan input to the previous output
        foreach entry $ordered {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # Drive the scan output from its port buffer, or from a new buffer
        # in place of the tie cell that held it low
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        lassign [net_driver $port_net] kind driver
        if {$kind eq "pin" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            [$buffer findITerm A] disconnect
        } else {
            set port [$block findBTerm "scan_out\[$chain\]"]
            $port disconnect
            set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
            $port connect $port_net
            set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
            [$buffer findITerm Y] connect $port_net
            lassign [lindex $ordered end] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        [$buffer findITerm A] connect $net
        puts "scan: chain $chain on [expr {$side eq "north" ? "clk" : "reg_clk"}], [llength $ordered] flops"
        incr chain
    }

    # Remove tie cells left without a load
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

# Buffer the scan enable as a tree by location
# Repair stalls on a net of some 18,000 loads, so the scan enable gets its
# own tree: groups of at most 24 nearby loads behind a BUFx4f, and groups of
# at most 8 of those behind a BUFx12f, level by level, until the input
# buffer drives 8 or fewer.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set root [[$block findBTerm scan_en] getNet]
    set port_loads [$root getITerms]
    if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }

    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }

    set level 0
    set created 0
    set fanout 24
    set master [$db findMaster BUFx4f_ASAP7_75t_L]
    while {[llength $loads] > 8} {
        # Cut the loads into columns, then each column into groups
        set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
        set columns [expr {max(1, int(sqrt($groups)))}]
        set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
        set sorted [lsort -integer -index 0 $loads]
        set next {}
        for {set start 0} {$start < [llength $sorted]} {incr start $per_column} {
            set column [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first $fanout} {
                set group [lrange $column $first [expr {$first + $fanout - 1}]]
                set name "scan_enable_tree_${level}_$created"
                set buffer [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block "${name}_net"]
                [$buffer findITerm Y] connect $net
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load x y iterm
                    $iterm disconnect
                    $iterm connect $net
                    incr sum_x $x
                    incr sum_y $y
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend next [list $x $y [$buffer findITerm A]]
                incr created
            }
        }
        set loads $next
        set fanout 8
        set master [$db findMaster BUFx12f_ASAP7_75t_L]
        incr level
    }

    foreach load $loads {
        set iterm [lindex $load 2]
        if {[$iterm getNet] ne $root} {
            $iterm connect $root
        }
    }
    puts "scan: scan enable tree of $created buffers in $level levels"
}
