# Worst hold endpoints at the fast corner
#
# Times one database as a flow stage or as sign-off reads it, and writes
# the worst hold endpoints of one mode with their arrival, required time
# and start point, and the registers that the port budgets count from.
#   DB       database
#   SPEF     parasitics, read at every corner loaded
#   SDC      the mode's constraints
#   SESSION  flow: Liberty at CORNERS, placement estimates under the SPEF
#            grt: as flow, with global-route estimates instead of a SPEF,
#                  constraints read first
#            signoff: Liberty at the fast corner alone, constraints read
#                  after the parasitics
#   ORDER    parasitics (default): a flow session reads the SPEF before
#            the constraints, as the flow's routed stages do now
#            constraints: it reads the constraints first, as release 1.2's
#            flow did
#   CORNERS  corners of a flow session (default "slow fast")
#   COUNT    endpoints to write (default 20)
#   OUT      TSV file

source flow/common.tcl
set session $::env(SESSION)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set order [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : "parasitics"}]

# Read Liberty at the session's corners
proc read_corners {corners} {
    global library_dir flavours macro_masters
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        foreach flavour $flavours {
            set vt ${flavour}VT
            read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $library_dir/$master.lib
        }
    }
}

# Load the block as the session does
if {$session eq "flow" && $order eq "constraints"} {
    read_corners $corners
    read_db $::env(DB)
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    set_wire_parasitics
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} elseif {$session eq "flow"} {
    read_corners $corners
    read_db $::env(DB)
    set_wire_parasitics
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
} elseif {$session eq "grt"} {
    read_corners $corners
    read_db $::env(DB)
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    set_wire_parasitics
    route_globally [file rootname $::env(OUT)]_congestion.rpt
    estimate_parasitics -global_routing
} else {
    read_corners fast
    read_db $::env(DB)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Write the reference registers and their fast arrivals
set out [open $::env(OUT) w]
sta::worst_slack_cmd max
set scene [sta::find_scene fast]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival none
    dict for {name corners} $times {
        if {$name eq $clock && [dict exists $corners fast]} {
            set arrival [format %.3f [expr {1e12 * [dict get $corners fast]}]]
        }
    }
    puts $out [join [list reference $clock $label $arrival] \t]
}

# Write the worst endpoints
set paths [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set written 0
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
        puts "hold_table: no slack or arrival at [get_full_name [get_property $path_end endpoint]]: '$slack' '$arrival'"
        continue
    }
    puts $out [join [list endpoint [get_full_name [get_property $path_end endpoint]] \
        [format %.3f $slack] [format %.3f $arrival] [format %.3f [expr {$arrival - $slack}]] \
        [get_full_name [get_property $path_end startpoint]]] \t]
    incr written
}
close $out
puts "hold_table: $written of [llength $paths] endpoints written to $::env(OUT)"
