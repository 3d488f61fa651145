# Port, register and clock timing of the flat block under one mode's constraints

# Read the settings
foreach name {CORNER NETLIST SPEF CONSTRAINTS TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "mode timing: $name is not set"
    }
    set setting($name) $::env($name)
}
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $setting(CORNER)]} {
    error "mode timing: CORNER must be slow, typical or fast, not '$setting(CORNER)'"
}
set tag [dict get $corner_tags $setting(CORNER)]
proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "mode timing: $path is missing or empty"
    }
}
foreach name {NETLIST SPEF CONSTRAINTS} { require $setting($name) }

# Read the flat block at one corner
# Sign-off times one corner a session, and the flow's port budgets count
# from a reference register chosen over the corners that are loaded, so
# each corner is timed alone here too.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}

# Read the kit's abstracts
# The sign-off helpers that set the port budgets leave the SRAMs out of the
# mean clock arrival, and they find the SRAMs among the block masters of
# OpenROAD's database. Without the abstracts they would count the SRAMs'
# clock pins and choose another reference register.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $library_dir/$master.lib
}
read_verilog $setting(NETLIST)
link_design sbm
read_spef $setting(SPEF)
report_parasitic_annotation

# Apply the constraints with the clock tree built
set ::clock_tree_built 1
with_output_to_variable ::sdc_log { read_sdc $::setting(CONSTRAINTS) }
puts -nonewline $sdc_log
if {[regexp -nocase {warning|error} $sdc_log]} {
    error "mode timing: $setting(CONSTRAINTS) gives warnings"
}
if {[llength [all_clocks]] != 2} {
    error "mode timing: $setting(CONSTRAINTS) defines [llength [all_clocks]] clocks, not two"
}
set_propagated_clock [all_clocks]

# Give a slack as text
# A port or clock without a timed path reads INF.
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return INF }
    return [format %.4f $value]
}
proc path_slack {path_end} {
    if {$path_end eq ""} { return INF }
    return [slack_text [get_property $path_end slack]]
}

# Write each port's and each clock's worst slacks
set sink [open $setting(TABLE).part w]
puts $sink "# kind\tname\tcorner\tslack_max_ps\tslack_min_ps"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $direction [get_full_name $port] $setting(CORNER)]
    foreach delay {max min} {
        if {[llength [find_timing_paths -path_delay $delay $side $port]]} {
            lappend row [slack_text [get_property $port slack_$delay]]
        } else {
            lappend row INF
        }
    }
    puts $sink [join $row \t]
    incr ports
}
# Write each register input's worst slacks
# Case analysis, derates or exceptions can change paths that end inside
# the block without moving any port's worst slack.
set endpoints 0
foreach pin [all_registers -data_pins] {
    set row [list endpoint [get_full_name $pin] $setting(CORNER)]
    foreach delay {max min} {
        lappend row [slack_text [get_property $pin slack_$delay]]
    }
    puts $sink [join $row \t]
    incr endpoints
}
foreach clock [all_clocks] {
    set row [list clock [get_full_name $clock] $setting(CORNER)]
    foreach delay {max min} {
        lappend row [path_slack [lindex [find_timing_paths -path_delay $delay -to $clock] 0]]
    }
    puts $sink [join $row \t]
}
close $sink

# Write the timing arcs that constants and exceptions disable
# A case analysis that only takes paths away may leave every worst slack
# as it was, so the disabled arcs are compared as well.
with_output_to_variable disabled { report_disabled_edges }
set arcs [lsort [lsearch -all -inline -not -regexp [split $disabled \n] {^\s*$}]]
set sink [open $setting(TABLE).disabled w]
puts $sink [join $arcs \n]
close $sink
file rename -force $setting(TABLE).part $setting(TABLE)
puts "mode timing: $ports ports, $endpoints register inputs, [llength [all_clocks]] clocks and [llength $arcs] lines of disabled arcs at $setting(CORNER) written to $setting(TABLE)"
