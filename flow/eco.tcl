# Timing and slew ECO on the routed block
#
# Slew, setup and hold are repaired on extracted parasitics: the nets that
# the resizer changes fall back to placement estimates, all others keep
# their extracted values. New and resized cells are placed with every other
# cell held in place, and only the nets whose pins changed or moved lose
# their wires before the router's incremental pass. Fill is taken out for
# the new cells and put back after routing.

source flow/common.tcl
load_stage $flow_dir/6_2_route.odb flow/sbm_func.sdc 1
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "eco: the routed database holds no global routes"
}

# Take out fill and note every cell's place and master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Start the router's incremental mode
# The global router takes the layers and adjustments of its stage. Fill is
# removed before the parasitics are read, because the estimator refuses to
# repair with cells removed since its last estimate (EST-0104).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

# Extracted parasitics at both corners
# flow/extract.tcl extracts the routed block in a session of its own, since
# extraction changes the loaded database.
estimate_parasitics -placement
read_spef -corner slow $flow_dir/6_2_route.spef
read_spef -corner fast $flow_dir/6_2_route.spef
report_stage 6_3_eco_before_repair

# Scan-mode hold on the reset pins
# Functional mode has no hold check from rst_n and reg_rst_n, which enter
# two-flop synchronizers. In scan mode the tester drives them with a
# minimum delay of 0 against each clock, and test mode bypasses the
# synchronizers, as in the scan mode constraints. These procedures switch
# between the two for the hold repair. The reference registers at the
# clocks' mean arrival are chosen once, on the routed block, since a second
# choice after the repair moved the reset pins' arrival by 80 ps.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]
puts "eco: reset pins timed against [get_full_name [lindex $core_reference end]] and [get_full_name [lindex $register_reference end]]"
proc scan_reset_hold {on} {
    global core_reference register_reference
    set resets [get_ports {rst_n reg_rst_n}]
    if {$on} {
        set_case_analysis 1 [get_ports test_mode]
        set_multicycle_path 0 -hold -reset_path -from $resets
        set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
        set_input_delay {*}$register_reference -min 0 [get_ports reg_rst_n]
    } else {
        set_case_analysis 0 [get_ports test_mode]
        set_false_path -hold -from $resets
    }
}
proc report_scan_reset_hold {} {
    set paths [find_timing_paths -path_delay min -from [get_ports {rst_n reg_rst_n}] -group_path_count 2]
    if {[llength $paths] == 0} {
        error "eco: no scan-mode hold path from the reset pins"
    }
    report_checks -path_delay min -from [get_ports {rst_n reg_rst_n}] -group_path_count 2 -format end
}
unset_case_analysis [get_ports scan_en]
scan_reset_hold 1
report_scan_reset_hold
scan_reset_hold 0
set_case_analysis 0 [get_ports scan_en]

# Repair slew, setup, then hold
# Hold is repaired with the scan enable free, in functional mode and then in
# scan mode on the reset pins.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 200
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 2} message]} {
    puts "eco: functional hold repair stopped: $message"
}
scan_reset_hold 1
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 1} message]} {
    puts "eco: scan-mode hold repair stopped: $message"
}
report_scan_reset_hold
scan_reset_hold 0
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Place the new and resized cells, holding the others where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
# Fill goes back first, as in the routing stage, since decap cells placed
# after routing can break the spacing to wires on M1.
set fill_masters {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/6_3_eco_drc.rpt -droute_end_iter 10 -verbose 1
check_antennas -report_file $flow_dir/reports/6_3_antennas.rpt
if {![design_is_routed]} {
    error "eco: the detailed router left unrouted nets"
}
save_stage 6_3_eco
