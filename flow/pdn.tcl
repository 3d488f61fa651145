# Power grid

source flow/common.tcl
load_stage $flow_dir/2_floorplan.odb flow/sbm_func.sdc

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# M1 and M2 rails follow the rows, M5 and M6 straps collect them, and the
# main mesh on M8 and M9 carries the block's supply pins on M9. M7 has
# sparse straps only to step from M6 to M8.
#
# Each M5 strap is centred on an M3 track, so that the M3 pads of its via
# stacks stand clear of the neighbouring tracks, and at least 110 nm inside
# a routing cell (570 nm). Run 11 and 12 left 5 of their 7 router markers
# at the one strap of the 10.8 um pattern whose edge lay on a routing cell
# boundary, where an M3 track ran 9 nm from the pad. The 10.26 um pitch is
# 18 routing cells and 285 M3 tracks, so every strap sits alike.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 10.26 -offset 1.953
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
# Tie the M1 and M2 rails together every 0.54 um
# At the default pitch the V1 arrays run the whole length of every rail, one
# cut every 36 nm: 5.04 million cuts, which every detailed-routing worker
# loads as fixed shapes and keeps until its batch ends. At 0.54 um (two row
# heights) there are 605,000, and the router's memory at the end of its first
# batch fell from 33.7 to 21.3 GB on run 17's global route (run 17's record).
# At run 16's 66.9 mW a VDD rail carries about 0.8 uA per um of its length,
# so each cut carries under half a microampere, and no point of an M1 rail is
# more than 0.27 um from a cut.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the rule deck wants
# The default arrays put V6 cuts 34 nm apart, under the deck's 45 nm, and
# the default M8 to M9 arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply pins
# The macros' supply pins are horizontal M4 bars across the whole macro, so
# M5 straps over each macro tie them to the M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Save
# The grid is checked once the taps are in and the cells placed.
save_stage 3_pdn
