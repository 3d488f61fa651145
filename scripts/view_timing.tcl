# Port timing of the block or of its timing model

# Read the settings
foreach name {SIDE CORNER NETLIST SPEF MODEL EARLY_MODEL CONSTRAINTS TABLE} {
    set setting($name) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
if {$setting(SIDE) ni {flat model}} {
    error "view timing: SIDE must be flat or model, not '$setting(SIDE)'"
}
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $setting(CORNER)]} {
    error "view timing: CORNER must be slow, typical or fast, not '$setting(CORNER)'"
}
set tag [dict get $corner_tags $setting(CORNER)]
foreach name {NETLIST CONSTRAINTS TABLE} {
    if {$setting($name) eq ""} { error "view timing: $name is not set" }
}
proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "view timing: $path is missing or empty"
    }
}
require $setting(NETLIST)
require $setting(CONSTRAINTS)

# Read the flat block at one corner
# The macros have a typical view only, which serves every corner.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$setting(SIDE) eq "flat"} {
    require $setting(SPEF)
    foreach vt {LVT RVT SLVT} {
        read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} {
        read_liberty $library_dir/$master.lib
    }
    read_verilog $setting(NETLIST)
    link_design sbm
    read_spef $setting(SPEF)
    report_parasitic_annotation
}

# Read the late and early models under a wrapper of the same ports
if {$setting(SIDE) eq "model"} {
    require $setting(MODEL)
    require $setting(EARLY_MODEL)
    read_liberty -max $setting(MODEL)
    read_liberty -min $setting(EARLY_MODEL)
    read_verilog $setting(NETLIST)
    link_design sbm_wrapper
}

# Apply the comparison constraints
# Both sides read the same file, with propagated clocks, so that the
# model's clock-to-pin latency is counted as the flat tree's.
with_output_to_variable ::sdc_log { read_sdc $::setting(CONSTRAINTS) }
puts -nonewline $sdc_log
if {[regexp -nocase {warning|error} $sdc_log]} {
    error "view timing: $setting(CONSTRAINTS) gives warnings"
}
set_propagated_clock [all_clocks]

# Write each port's worst slacks
# A port without a timed path reads INF on both sides. The flat block gives
# such a port, an unused input bit for example, a slack of zero.
proc slack_text {port property} {
    set side [expr {$property eq "slack_max" ? "max" : "min"}]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths -path_delay $side $direction $port]]} { return INF }
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} { return INF }
    return [format %.3f $value]
}
# Measure each output's wire from its driver to the pin
# The model carries that wire as it was with no load at the pin, so the
# load that the top adds slows it in flat timing alone. The check times the
# flat block with and without the loads to find how much.
proc wire_delay {port} {
    if {$::setting(SIDE) ne "flat" || [get_property $port direction] ne "output"} { return 0 }
    set path_end [lindex [find_timing_paths -path_delay max -to $port] 0]
    if {$path_end eq ""} { return 0 }
    set points [get_property $path_end points]
    if {[llength $points] < 2} { error "view timing: the path to [get_full_name $port] has no driver" }
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
}

set sink [open $setting(TABLE).part w]
puts $sink "# port\tdirection\tslack_max_ps\tslack_min_ps\twire_ps"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk reg_clk}} continue
    puts $sink [join [list $name $direction [slack_text $port slack_max] [slack_text $port slack_min] \
        [format %.3f [wire_delay $port]]] \t]
    incr ports
}
close $sink
file rename -force $setting(TABLE).part $setting(TABLE)
puts "view timing: $setting(SIDE) side at $setting(CORNER), $ports ports written to $setting(TABLE)"
