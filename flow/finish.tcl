# Final database and views

source flow/common.tcl
load_stage $flow_dir/6_5_eco_hold.odb flow/sbm_func.sdc 1 $flow_dir/6_5_eco_hold.spef

# Fill the rows
# Fill and decap go in after routing and the ECO, so that the router and
# the ECO's placement see about 160,000 cells instead of 354,000. Each
# threshold voltage's implant needs fill cells of its own.
set fill_masters {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters

# Connect every supply pin
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF and the netlist
# The netlist leaves out taps, fill and decap cells, which have supply pins
# only.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
check_constraints
report_clock_skew
report_stage final
