# Scan-mode hold on the reset pins

# Functional mode has no hold check from rst_n and reg_rst_n, which enter
# two-flop synchronizers. In scan mode the tester drives them with a
# minimum delay of 0 against each clock, and test mode bypasses the
# synchronizers, as in the scan mode constraints. These procedures switch
# the loaded functional constraints between the two. The reference
# registers at the clocks' mean arrival are chosen when this file is read,
# on a block whose tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]
puts "scan_reset: reset pins timed against [get_full_name [lindex $core_reference end]] and [get_full_name [lindex $register_reference end]]"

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
        error "scan_reset: no scan-mode hold path from the reset pins"
    }
    report_checks -path_delay min -from [get_ports {rst_n reg_rst_n}] -group_path_count 2 -format end
}

# Return the worst scan-mode hold path from the reset pins
# Each clock is a path group of its own, so both groups are compared.
proc scan_reset_worst {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -from [get_ports {rst_n reg_rst_n}] -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "scan_reset: no scan-mode hold path from the reset pins"
    }
    return $worst
}
