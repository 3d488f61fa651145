# Hand-off views

source flow/common.tcl
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# Stop on a missing or empty input
proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
}

# Move a finished file into place
# Each view is written under a temporary name first, so that a session that
# stops half way leaves no file that make would take as finished.
proc publish {file} {
    require $file.part
    file rename -force $file.part $file
    puts "views: wrote $file"
}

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

# List the masters that have supply pins only
proc physical_only_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            if {!$signal_pins} { lappend masters [$master getName] }
        }
    }
    return $masters
}

puts "views: writing the $view view from $database"
require $database
switch $view {
    lef {
        # Write the abstract
        # Every layer that the block uses is obstructed over the whole
        # outline, pin layers too, as in the kit's SRAM abstracts. Signals
        # fill M1 to M7 across the core and the mesh's M8 straps cross it
        # every 10.8 um, so no channel is left there that the top could use.
        read_db $database
        set lef_file $views_dir/sbm.lef
        write_abstract_lef -bloat_occupied_layers $lef_file.part

        # Check that M9 holds the supply straps alone
        # Signal routing stops at M7, so only special wires can reach M9.
        set block [ord::get_db_block]
        set m9_nets {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    if {[[$box getTechLayer] getName] eq "M9"} { dict incr m9_nets [$net getName] }
                }
            }
        }
        if {[lsort [dict keys $m9_nets]] ne {VDD VSS}} {
            error "views: M9 holds shapes of [lsort [dict keys $m9_nets]], not of VDD and VSS alone"
        }

        # Take the M9 obstruction out
        # The bloat covers M9 as well, over the supply pins. The top's M9
        # straps or its vias from the pad layer must land on those pins, so
        # only the pins themselves are left on M9.
        set source [open $lef_file.part]
        set abstract [read $source]
        close $source
        if {![regexp -indices {\n  OBS\n.*?\n  END\n} $abstract obstruction]} {
            error "views: $lef_file has no obstruction section"
        }
        lassign $obstruction first last
        set section [string range $abstract $first $last]
        if {[regsub {\n    LAYER M9 ;\n( +RECT [^\n]*\n)+} $section "\n" section] != 1} {
            error "views: $lef_file has no M9 obstruction to take out"
        }
        set abstract [string replace $abstract $first $last $section]

        # Check the supply pins
        foreach {net use} {VDD POWER VSS GROUND} {
            if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $abstract -> pin]} {
                error "views: $lef_file has no $net pin"
            }
            set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin]]
            set shapes [regexp -all {\n\s+RECT } $pin]
            if {$layers ne {{LAYER M9}} || ![string match "*USE $use ;*" $pin] || $shapes == 0} {
                error "views: the $net pin has $shapes shapes on [lmap layer $layers { lindex $layer 1 }], not on M9 alone"
            }
            puts "views: $net pin with $shapes shapes on M9, [dict get $m9_nets $net] M9 shapes in the block"
        }
        set sink [open $lef_file.part w]
        puts -nonewline $sink $abstract
        close $sink
        regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> section
        puts "views: obstructions on [lmap {- layer} [regexp -all -inline {LAYER (\S+)} $section] { set layer }]"
        publish $lef_file
    }

    netlist {
        # Write the netlist without taps, end caps, fillers and decaps
        # These cells have supply pins only, so the netlist for timing and
        # simulation at the top does not need them.
        read_db $database
        set physical_only [physical_only_masters]
        write_verilog -remove_cells $physical_only $views_dir/sbm.v.part
        puts "views: [llength $physical_only] physical-only masters left out"
        publish $views_dir/sbm.v
    }

    physical {
        # Write the netlist with every cell and supply connection
        read_db $database
        set cells [llength [[ord::get_db_block] getInsts]]
        write_verilog -include_pwr_gnd $views_dir/sbm_physical.v.part
        puts "views: $cells cells with their supply pins"
        publish $views_dir/sbm_physical.v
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
        write_spef $spef_file.part
        puts "views: $routed routed nets extracted"
        publish $spef_file
    }

    lib {
        # Name a fault for the timing model check's self-test
        # A faulty model keeps the input drivers or is written with both
        # the slow and the fast corner loaded. The self-test writes it into
        # a folder of its own, never among the hand-off views.
        set fault [expr {[info exists ::env(MODEL_FAULT)] ? $::env(MODEL_FAULT) : ""}]
        if {$fault ni {"" driving_cell corners}} {
            error "views: MODEL_FAULT must be driving_cell or corners, not $fault"
        }
        if {$fault ne "" && [file normalize $views_dir] eq [file normalize build/views]} {
            error "views: a faulty model is never written into build/views"
        }

        # Strip the input drivers and output loads from the functional constraints
        # A driving cell on the clock ports would be counted into every arc
        # of the model. The model writer also keeps the output loads in the
        # clock-to-output delays and then adds the load that the top sets,
        # which counted the 10 fF twice (13 to 28 ps at SS). The top adds its
        # own drivers and loads.
        require $spef_file
        require flow/sbm_func.sdc
        set source [open flow/sbm_func.sdc]
        set constraints [read $source]
        close $source
        if {$fault eq "driving_cell"} {
            puts "views: kept the set_driving_cell lines of flow/sbm_func.sdc for the self-test"
        } else {
            set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
            if {$drivers == 0} {
                error "views: flow/sbm_func.sdc has no set_driving_cell to strip"
            }
            if {[string match *set_driving_cell* $constraints]} {
                error "views: flow/sbm_func.sdc sets a driving cell that the view cannot strip"
            }
            puts "views: stripped $drivers set_driving_cell lines of flow/sbm_func.sdc, none left"
        }
        set loads [regsub -all -line {^\s*set_load\s.*$} $constraints {} constraints]
        if {$loads == 0 || [string match *set_load* $constraints]} {
            error "views: flow/sbm_func.sdc must set the output loads in set_load lines that the view can strip"
        }
        puts "views: stripped $loads set_load lines of flow/sbm_func.sdc"
        set stripped_sdc $views_dir/sbm_func_undriven_$corner.sdc
        set sink [open $stripped_sdc w]
        puts -nonewline $sink $constraints
        close $sink

        # Time the routed block at this corner with its tree propagated
        if {$fault eq "corners"} {
            require $views_dir/sbm_ss.spef
            require $views_dir/sbm_ff.spef
            read_libraries
            read_db $database
            set_wire_parasitics
            read_spef -corner slow $views_dir/sbm_ss.spef
            read_spef -corner fast $views_dir/sbm_ff.spef
        } else {
            read_corner_libraries $corner $tag
            read_db $database
            set_wire_parasitics
            read_spef $spef_file
        }
        report_parasitic_annotation
        set ::clock_tree_built 1
        read_constraints $stripped_sdc
        set_propagated_clock [all_clocks]
        file delete $stripped_sdc

        # Write the model
        set library sbm_[string tolower $tag]
        write_timing_model -scene $corner -library_name $library -cell_name sbm $views_dir/$library.lib.part

        # Measure each output's late and early arrival
        # The model holds one clock-to-output arc an output, the late
        # arrival, which a top would also take for hold. The early model
        # (scripts/early_model.py) moves each arc by the difference measured
        # here, without derates or loads, as the model was written.
        unset_timing_derate
        set sink [open $views_dir/${library}_arrivals.tsv.part w]
        puts $sink "# port\tclock\tlate_rise_ps\tlate_fall_ps\tearly_rise_ps\tearly_fall_ps"
        # An output that no path reaches, such as a constant response bit,
        # has no arc in the model and no row here.
        set constant {}
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set row [list $name]
            set clocks {}
            foreach side {max min} {
                foreach edge {rise fall} {
                    set path_end [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
                    if {$path_end eq ""} continue
                    lappend clocks [get_full_name [get_property $path_end startpoint_clock]]
                    lappend row [format %.5f [get_property [lindex [get_property $path_end points] end] arrival]]
                }
            }
            if {[llength $row] == 1} {
                lappend constant $name
                continue
            }
            if {[llength $row] != 5} {
                error "views: only [expr {[llength $row] - 1}] of the four late and early paths end at $name"
            }
            if {[llength [lsort -unique $clocks]] != 1} {
                error "views: paths to $name start at clocks [lsort -unique $clocks], not at one clock"
            }
            puts $sink [join [linsert $row 1 [lindex $clocks 0]] \t]
        }
        close $sink
        puts "views: outputs that no path reaches: [join $constant {, }]"
        publish $views_dir/${library}_arrivals.tsv
        publish $views_dir/$library.lib
    }

    sdc {
        # Resolve one mode's constraints on the routed block at one corner
        # The written file holds plain numbers and the reference registers
        # that the port budgets were measured from, so the top reads it
        # without the sign-off helpers. Sign-off reads the flow's
        # constraints with one corner loaded, and the reference register
        # is the one nearest the mean arrival at the loaded corners, so
        # each corner gets its own file, written with that corner alone.
        set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
        if {$mode ni {func scan}} {
            error "views: MODE must be func or scan, not $mode"
        }
        require flow/sbm_$mode.sdc
        require $spef_file
        read_corner_libraries $corner $tag
        read_db $database
        set_wire_parasitics
        read_spef $spef_file
        set ::clock_tree_built 1
        read_constraints flow/sbm_$mode.sdc
        set_propagated_clock [all_clocks]
        set sdc_file $views_dir/sbm_${mode}_[string tolower $tag].sdc
        write_sdc -no_timestamp $sdc_file.part
        publish $sdc_file
    }

    slices {
        # Find the register bits that synthesis left as flops of their own
        set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
        require $floorplan_db
        set start [odb::dbDatabase_create]
        odb::read_db $start $floorplan_db
        set expected {}
        foreach inst [[[$start getChip] getBlock] getInsts] {
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            if {[slice_register_bit [$inst getName] register bit]} {
                dict set expected $register $bit 1
            }
        }

        # Take the slice rows from the subblock pins
        read_db $database
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set row_height [expr {round(0.27 * $dbu)}]
        set core [$block getCoreArea]
        set die [$block getDieArea]
        set core_bottom [$core yMin]
        set core_right [$core xMax]
        set first_pin [lindex [[$block findBTerm {sb_tdata[0]}] getBPins] 0]
        set first_row_y [expr {$core_bottom + ([[$first_pin getBBox] yMin] - $core_bottom) / $row_height * $row_height}]
        set microns { value { format %.3f [expr {double($value) / $::dbu}] } }
        if {[$die xMin] != 0 || [$die yMin] != 0} {
            error "views: the outline starts at ([$die xMin], [$die yMin]), not at the origin"
        }

        # Write the table
        # Rows and column halves are derived from the slice columns as the
        # flow's slice check derives them, in the block's coordinates, so
        # the table holds where each bit must be and not where it is.
        set table_file $views_dir/sbm_slices.tsv
        set sink [open $table_file.part w]
        puts $sink "# Slice table of sbm, written by flow/views.tcl (make views) from [file tail $database]"
        puts $sink "# Coordinates in um from the lower left corner of the sbm outline, as placed in R0."
        puts $sink "# macro: name, width, height"
        puts $sink "# pin: name, slice index, row bottom, row top (each pin on the east edge)"
        puts $sink "# flop: register, bit (-1 for one bit), slice index, column, side, left, right, row bottom"
        puts $sink [join [list macro sbm [apply $microns [$die dx]] [apply $microns [$die dy]]] \t]
        set pins {}
        for {set i 0} {$i < 664} {incr i} { lappend pins "sb_tdata\[$i\]" }
        lappend pins sb_tuser sb_tlast sb_tvalid sb_tready
        set index 0
        foreach pin $pins {
            set row_y [expr {$first_row_y + ($index / 2) * $row_height}]
            puts $sink [join [list pin $pin $index [apply $microns $row_y] [apply $microns [expr {$row_y + $row_height}]]] \t]
            incr index
        }
        set band [expr {round($slice_band * $dbu)}]
        set pitch [expr {round($slice_pitch * $dbu)}]
        set columns [expr {1 + [tcl::mathfunc::max {*}[lmap entry $slice_columns { lindex $entry 0 }]]}]
        set flops 0
        set absent 0
        foreach entry $slice_columns {
            lassign $entry column register first count slice
            set band_left [expr {$core_right - ($columns - $column) * $pitch}]
            for {set i 0} {$i < $count} {incr i} {
                set bit [expr {$first + $i}]
                set index [expr {$slice + $i}]
                if {![dict exists $expected $register $bit]} {
                    incr absent
                    continue
                }
                set left [expr {$band_left + ($index % 2) * $band / 2}]
                set row_y [expr {$first_row_y + ($index / 2) * $row_height}]
                puts $sink [join [list flop $register $bit $index $column [expr {$index % 2 ? "east" : "west"}] \
                    [apply $microns $left] [apply $microns [expr {$left + $band / 2}]] [apply $microns $row_y]] \t]
                incr flops
            }
        }
        close $sink
        puts "views: [llength $pins] pins and $flops flops in $columns columns, $absent bits without a flop of their own since synthesis"
        publish $table_file
    }

    spares {
        # List the spare cells by name
        read_db $database
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        if {[$die xMin] != 0 || [$die yMin] != 0} {
            error "views: the outline starts at ([$die xMin], [$die yMin]), not at the origin"
        }
        set spares {}
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
        }
        if {![llength $spares]} {
            error "views: $database holds no spare cells"
        }

        # Write one line a cell with its input nets
        # A tie cell has no input, so its line gives the tie net it drives.
        set table_file $views_dir/sbm_spares.tsv
        set sink [open $table_file.part w]
        puts $sink "# Spare cells of sbm, written by flow/views.tcl (make views) from [file tail $database]"
        puts $sink "# Origins in um from the lower left corner of the sbm outline, as placed in R0."
        puts $sink "# instance\tmaster\tx_um\ty_um\torientation\tpins"
        set groups {}
        foreach entry [lsort -index 0 $spares] {
            set inst [lindex $entry 1]
            set master [$inst getMaster]
            set pins {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set tie [string match TIE* [$master getName]]
                if {[$mterm getIoType] ne [expr {$tie ? "OUTPUT" : "INPUT"}]} continue
                set net [$iterm getNet]
                lappend pins [$mterm getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
            }
            lassign [$inst getLocation] x y
            puts $sink [join [list [$inst getName] [$master getName] [format %.3f [expr {double($x) / $dbu}]] \
                [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [join $pins " "]] \t]
            if {[regexp {^spare_[0-9]+_[0-9]+} [$inst getName] group]} { dict set groups $group 1 }
        }
        close $sink
        puts "views: [llength $spares] spare cells in [dict size $groups] groups"
        publish $table_file
    }

    default {
        error "views: VIEW must be lef, netlist, physical, spef, lib, sdc, slices or spares, not $view"
    }
}
