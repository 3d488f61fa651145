# Hand-off views

source flow/common.tcl
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# Name the corner and its Liberty tag
# Each timing view is written in a session with its own corner alone,
# because with several corners loaded the fast model takes the slow
# clock-to-output.
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
    error "views: CORNER must be slow, typical or fast, not $corner"
}
set tag [dict get $corner_tags $corner]
set spef_file $views_dir/sbm_[string tolower $tag].spef

# Read the Liberty of one corner
# The macros have a typical view only, which serves every corner.
proc read_corner_libraries {corner tag} {
    global library_dir flavours macro_masters
    suppress_message STA 1212
    define_corners $corner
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

puts "views: writing the $view view from $database"
switch $view {
    lef {
        # Write the abstract
        # Every layer that the block uses is obstructed over the whole
        # outline, pin layers too, as in the kit's SRAM abstracts. Signals
        # fill M1 to M7 across the core and the mesh fills M8 and M9, so no
        # channel is left that the top could use.
        read_db $database
        write_abstract_lef -bloat_occupied_layers $views_dir/sbm.lef
        puts "views: wrote $views_dir/sbm.lef"
    }

    netlist {
        # Write the netlist without taps, end caps, fillers and decaps
        # These cells have supply pins only, so the netlist for timing and
        # simulation at the top does not need them.
        read_db $database
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal_pins 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
                }
                if {!$signal_pins} { lappend physical_only [$master getName] }
            }
        }
        write_verilog -remove_cells $physical_only $views_dir/sbm.v
        puts "views: wrote $views_dir/sbm.v without [llength $physical_only] physical-only masters"
    }

    spef {
        # Extract the routed parasitics
        # The kit's extraction rules hold a single process corner, so every
        # corner's file carries the same resistance and capacitance.
        read_corner_libraries $corner $tag
        read_db $database
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} { incr routed }
        }
        if {!$routed} {
            error "views: $database has no routed nets to extract"
        }
        set_wire_parasitics
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        file delete $spef_file
        write_spef $spef_file
        if {![file exists $spef_file]} {
            error "views: extraction wrote no $spef_file"
        }
        puts "views: wrote $spef_file from $routed routed nets"
    }

    lib {
        # Strip the input drivers from the functional constraints
        # A driving cell on the clock ports would be counted into every arc
        # of the model, and the top adds its own drivers.
        set source [open flow/sbm_func.sdc]
        set constraints [read $source]
        close $source
        set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
        if {$drivers == 0} {
            error "views: flow/sbm_func.sdc has no set_driving_cell to strip"
        }
        set stripped_sdc $views_dir/sbm_func_undriven_$corner.sdc
        set sink [open $stripped_sdc w]
        puts -nonewline $sink $constraints
        close $sink

        # Time the routed block at this corner with its tree propagated
        read_corner_libraries $corner $tag
        read_db $database
        set_wire_parasitics
        read_spef $spef_file
        report_parasitic_annotation
        set ::clock_tree_built 1
        read_constraints $stripped_sdc
        set_propagated_clock [all_clocks]
        file delete $stripped_sdc

        # Write the model
        set library sbm_[string tolower $tag]
        write_timing_model -scene $corner -library_name $library -cell_name sbm $views_dir/$library.lib
        puts "views: wrote $views_dir/$library.lib"
    }

    sdc {
        # Resolve the functional constraints on the routed block
        # The written file holds plain numbers and the reference registers
        # that the port budgets were measured from, so the top reads it
        # without the sign-off helpers.
        read_libraries
        read_db $database
        set_wire_parasitics
        read_spef -corner slow $views_dir/sbm_ss.spef
        read_spef -corner fast $views_dir/sbm_ff.spef
        set ::clock_tree_built 1
        read_constraints flow/sbm_func.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $views_dir/sbm.sdc
        puts "views: wrote $views_dir/sbm.sdc"
    }

    default {
        error "views: VIEW must be lef, netlist, spef, lib or sdc, not $view"
    }
}
