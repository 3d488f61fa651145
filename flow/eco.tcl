# Timing ECO on the routed block
#
# Setup, then hold, is repaired on extracted parasitics, the new buffers are placed with
# every other cell held in place, and only the nets whose pins changed or
# moved lose their wires before the router's incremental pass. Fill is taken
# out for the buffers and put back after routing.

source flow/common.tcl
load_stage $flow_dir/6_2_route.odb flow/sbm_func.sdc 1
set block [ord::get_db_block]

# Extracted parasitics at both corners
# flow/extract.tcl extracts the routed block in a session of its own, since
# extraction changes the loaded database. The resizer estimates only the
# nets that it changes from placement; all other nets keep their extracted
# parasitics.
estimate_parasitics -placement
read_spef -corner slow $flow_dir/6_2_route.spef
read_spef -corner fast $flow_dir/6_2_route.spef
report_stage 6_3_eco_before_repair

# Take out fill and note every cell's place and master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup, then hold with the scan enable and test mode free
# The global router takes the same layers and adjustments as in its stage.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 100
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 2} message]} {
    puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Place the new cells, holding the others where they are
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
            continue
        }
        incr changed_cells
    } else {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $new_cells new cells, $changed_cells moved or resized, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/6_3_congestion.rpt

# Route the changed nets
detailed_route -output_drc $flow_dir/reports/6_3_eco_drc.rpt -droute_end_iter 10 -verbose 1

# Fill again and save
set fill_masters {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/6_3_antennas.rpt
if {![design_is_routed]} {
    error "eco: the detailed router left unrouted nets"
}
save_stage 6_3_eco
