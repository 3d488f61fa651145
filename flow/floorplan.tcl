# Floorplan

source flow/common.tcl
source flow/scan.tcl
read_libraries

# Read the technology, the cells, the macros and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_verilog $flow_dir/1_synth.v
link_design sbm
read_constraints flow/sbm_func.sdc

# Remove the synthesis buffers, which repair rebuilds from the placement
remove_buffers

# Swap the flops for scan flops before the core is sized
scan_swap

# Add up the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Use the outline frozen with the RTL
# The outline was sized for 53% utilization, 1.5 times as tall as wide, and
# joined the specification's limits at RTL freeze (at most 62,500 um2). It
# stays fixed since, so later RTL changes raise the utilization instead.
set margin 1.08
set row_height 0.27
set core_width 201.906
set core_height 304.020
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%, aspect %.4f" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M7, and clocks on M4 to M7, above the cells' own M1
set_routing_layers -signal M2-M7 -clock M4-M7

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Put macro origins on the M4 track grid, so that their pins sit on tracks
set m4_pitch 0.048
set macro_bottom [expr {ceil($core_bottom / $m4_pitch - 1e-6) * $m4_pitch}]
proc macro_top {height} {
    global core_top m4_pitch
    return [expr {floor(($core_top - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
}

# Find the macros by master, in name order
set line_buffer {}
set horizon {}
set collocated {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend line_buffer $inst }
        fakeram7_64x256 { lappend horizon $inst }
        fakeram_256x64 { lappend collocated $inst }
    }
}
if {[llength $line_buffer] != 4 || [llength $horizon] != 1 || [llength $collocated] != 2} {
    error "expected 4 line-buffer, 1 horizon and 2 collocated macros"
}

# Place the line buffer along the south edge
# Each pair is mirrored (MY, R0) so that both banks face a 12 um channel
# that holds their read mux and write fan-out. The AXI4-Lite pins enter in
# the gap between the pairs.
set bank_width 33.25
set bank_height 84.0
set bank_channel 12.0
set bank_x [list \
    $core_left \
    [expr {$core_left + $bank_width + $bank_channel}] \
    [expr {$core_right - 2 * $bank_width - $bank_channel}] \
    [expr {$core_right - $bank_width}]]
set bank_orient {MY R0 MY R0}
set axil_gap_left [expr {[lindex $bank_x 1] + $bank_width}]
set axil_gap_right [lindex $bank_x 2]
if {$axil_gap_right - $axil_gap_left < 24.0} {
    error [format "the gap between the line-buffer pairs is %.2f um, under 24 um" [expr {$axil_gap_right - $axil_gap_left}]]
}
foreach inst $line_buffer x $bank_x orient $bank_orient {
    place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orient
}

# Place the horizon in the north-west corner, pins facing east
set horizon_height 46.8
place_macro -macro_name [[lindex $horizon 0] getName] \
    -location [list $core_left [macro_top $horizon_height]] -orientation MY

# Place the collocated banks below the north pins
# They face each other across a 24 um channel under the col_ and tmv_ pins,
# which holds the intake and the temporal output register.
set collocated_width 16.72
set collocated_height 42.0
set collocated_channel 24.0
place_macro -macro_name [[lindex $collocated 0] getName] \
    -location [list [expr {$core_middle - $collocated_channel / 2 - $collocated_width}] [macro_top $collocated_height]] \
    -orientation MY
place_macro -macro_name [[lindex $collocated 1] getName] \
    -location [list [expr {$core_middle + $collocated_channel / 2}] [macro_top $collocated_height]] \
    -orientation R0

# Fix the macros and cut the rows around them
foreach inst [concat $line_buffer $horizon $collocated] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Place a list of pins along an edge, one pitch apart
# Pins on the west and east edges are on M4, the others on M5 or M7. Each
# pin is snapped to its layer's track.
proc place_pin_row {pins layer edge start pitch} {
    global die_width die_height
    set track [dict get {M4 0.048 M5 0.048 M7 0.064} $layer]
    set offset [dict get {M4 0.012 M5 0.012 M7 0.016} $layer]
    set width [dict get {M4 0.024 M5 0.024 M7 0.032} $layer]
    set length 0.192
    set position $start
    foreach pin $pins {
        set snapped [expr {$offset + round(($position - $offset) / $track) * $track}]
        switch $edge {
            west { set location [list [expr {$length / 2}] $snapped]; set size [list $length $width] }
            east { set location [list [expr {$die_width - $length / 2}] $snapped]; set size [list $length $width] }
            south { set location [list $snapped [expr {$length / 2}]]; set size [list $width $length] }
            north { set location [list $snapped [expr {$die_height - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Expand a bus into its bit names, lowest first
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Place the subblock pins in slice order
# The slices take 334 rows, centred in the east edge above the line buffer.
# Each row holds two bits, so its pins sit at a quarter and at three
# quarters of its height.
set sb_pins [concat [bus sb_tdata 664] sb_tuser sb_tlast sb_tvalid sb_tready]
set slice_rows [expr {([llength $sb_pins] + 1) / 2}]
set free_rows [expr {int(($core_top - $core_bottom - $bank_height - 1.08) / $row_height)}]
set slice_bottom [expr {$core_top - ($free_rows + $slice_rows) / 2 * $row_height}]
set index 0
foreach pin $sb_pins {
    set y [expr {$slice_bottom + ($index / 2) * $row_height + ($index % 2 ? 0.2025 : 0.0675)}]
    place_pin_row [list $pin] M4 east $y 0
    incr index
}

# Place the command, motion, clock and test pins at mid-height on the west
set west_pins [concat cmd_valid cmd_ready [bus cmd_data 64] clk rst_n scan_en test_mode mv_valid mv_ready [bus mv_data 128]]
set west_pitch 0.192
set west_start [expr {($core_bottom + $core_top) / 2.0 + [llength $west_pins] * $west_pitch / 2.0}]
place_pin_row $west_pins M4 west $west_start -$west_pitch

# Place the collocated and temporal pins at the middle of the north edge
set north_pins [concat col_tvalid col_tready col_tlast [bus col_tdata 128] tmv_tvalid tmv_tready tmv_tlast [bus tmv_tdata 128]]
set north_pitch 0.144
place_pin_row $north_pins M5 north [expr {$core_middle - [llength $north_pins] * $north_pitch / 2.0}] $north_pitch

# Place the register pins in the gap between the line-buffer pairs
set south_pins [concat reg_clk reg_rst_n \
    axil_awvalid axil_awready [bus axil_awaddr 12] axil_wvalid axil_wready [bus axil_wdata 32] [bus axil_wstrb 4] \
    axil_bvalid axil_bready [bus axil_bresp 2] axil_arvalid axil_arready [bus axil_araddr 12] \
    axil_rvalid axil_rready [bus axil_rdata 32] [bus axil_rresp 2] {scan_in[15]} {scan_out[15]}]
set south_pitch 0.192
place_pin_row $south_pins M5 south [expr {($axil_gap_left + $axil_gap_right) / 2.0 - [llength $south_pins] * $south_pitch / 2.0}] $south_pitch

# Place the core scan pins on M7 above their chains' strips
set strip [expr {$core_width / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $strip}]
    place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M7 north [expr {$x - 0.32}] 0.64
}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "pin [$bterm getName] is not placed"
    }
}

save_stage 2_floorplan
