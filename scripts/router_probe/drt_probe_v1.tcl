# Router memory probe: the flow's global route with the M1 to M2 rail cuts spread to a wider pitch
source flow/common.tcl
load_stage $::env(PROBE_DB) flow/sbm_func.sdc 1
set block [ord::get_db_block]
set pitch [expr {int($::env(PROBE_PITCH) * 1000)}]
set cuts_before 0
set cuts_after 0
foreach v [$block getVias] {
    if {![string match via1_* [$v getName]]} { continue }
    set p [$v getViaParams]
    set cols [$p getNumCutCols]
    set old_pitch [expr {[$p getXCutSize] + [$p getXCutSpacing]}]
    set span [expr {($cols - 1) * $old_pitch}]
    set new_cols [expr {$span / $pitch + 1}]
    $p setXCutSpacing [expr {$pitch - [$p getXCutSize]}]
    $p setNumCutCols $new_cols
    $v setViaParams $p
    puts "probe: [$v getName] $cols -> $new_cols cuts"
}
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 1 -verbose 1
