Run 10: full flow to global routing with hold repaired on routed estimates
=========================================================================

Run 10 rebuilt every stage from an empty build folder on the RTL of commit
aa358f7 (the AXI4-Lite responses reset to OKAY, and
``u_fetch.select_source_q`` and ``u_commit.hold_kind_q`` kept in binary), with
the flow of commit 9c42334 and the stage ``flow/grt_hold.tcl`` as amended
after its first try (below). The stages ran through ``make`` on 8 threads.

.. code-block:: none

   synthesis:    144,993 cells, 32,057.5 um2 (8 minutes)
   4_place slow: setup WNS -26.6 ps, TNS -258.6 ps, hold WNS 10.4 ps
   4_place fast: setup WNS 177.3 ps, TNS 0.0 ps, hold WNS -13.1 ps
   4_place: 146937 cells, LVT 23.7%, RVT 55.4%, SLVT 20.8%
   Design area 34184 um^2 55% utilization.

Clock trees
-----------

.. code-block:: none

   cts: u_horizon/u_horizon/u_ram clock at 301.6 ps, 66.7 ps ahead of the registers
   cts: u_linebuf/g_bank\[0\].u_linebuf_bank/u_ram clock at 313.1 ps, 55.1 ps ahead of the registers
   cts: u_linebuf/g_bank\[1\].u_linebuf_bank/u_ram clock at 312.9 ps, 55.3 ps ahead of the registers
   cts: u_linebuf/g_bank\[2\].u_linebuf_bank/u_ram clock at 316.2 ps, 52.0 ps ahead of the registers
   cts: u_linebuf/g_bank\[3\].u_linebuf_bank/u_ram clock at 316.8 ps, 51.5 ps ahead of the registers
   cts: u_temporal/u_colbank0/u_ram clock at 279.6 ps, 88.7 ps ahead of the registers
   cts: u_temporal/u_colbank1/u_ram clock at 308.6 ps, 59.6 ps ahead of the registers
   cts: reg_clk mean arrival 175.7 ps against clk 371.2 ps at SS
   cts: reg_clk -14.5 ps behind clk with 9 delay buffers, the last adding 24.1 ps
   [INFO RSZ-0032] Inserted 8349 hold buffers.
   5_cts slow: setup WNS 3.9 ps, TNS 0.0 ps, hold WNS 8.8 ps
   5_cts fast: setup WNS 167.2 ps, TNS 0.0 ps, hold WNS 4.2 ps
   5_cts: 157568 cells, LVT 23.2%, RVT 56.9%, SLVT 19.8%

The stage's message prints the gap as the core's mean less the register
file's, so "-14.5 ps behind" means that ``reg_clk`` arrives 14.5 ps after
the core's mean, as intended (a lag of 15 ps, within half a buffer step).
Six of the seven SRAMs are 51 to 67 ps ahead of the registers' mean at SS;
``u_colbank0`` is 88.7 ps ahead after three rounds of moving its feed.

Hold on routed estimates
------------------------

The new stage routes globally, repairs hold against the routed estimates
and saves the legalized block; the global-routing stage then routes it again
from the start.

Its first try repaired hold with the router as the source of parasitics. A
stack sample after 13 minutes showed the resizer in
``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``: with
that source, every buffer re-routes its nets and the router scans its whole
grid each time, the same cause that stopped hold repair in run 7's
incremental mode. It was stopped. The stage now writes the routed estimates
as SPEF, sets placement estimates and reads the SPEF back over them at both
corners, so that only nets that a buffer splits fall back to placement
estimates. Read back, the estimates give nearly the same hold (-27.9 against
-27.8 ps at FF); setup reads 13 ps better (-27.6 against -40.9 ps at SS), a
difference not looked into, since this stage repairs hold only.

.. code-block:: none

   6_0_hold_before_repair slow: setup WNS -40.9 ps, TNS -1101.7 ps, hold WNS -4.0 ps
   6_0_hold_before_repair fast: setup WNS 170.8 ps, TNS 0.0 ps, hold WNS -27.8 ps
   6_0_hold_from_spef slow: setup WNS -27.6 ps, TNS -208.1 ps, hold WNS -4.7 ps
   6_0_hold_from_spef fast: setup WNS 173.9 ps, TNS 0.0 ps, hold WNS -27.9 ps
   [INFO RSZ-0046] Found 3348 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -27.870 | -10533.646 | u_commit/store_data_q[142]$_SDFF_PP0_/SI
       final |       0 |    4492 |            0 |    +0.9% |   5.001 |   0.000 | u_ctrl/sl_poc_l0_q[127]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4492 hold buffers.
   6_0_hold slow: setup WNS -40.9 ps, TNS -1101.7 ps, hold WNS 6.7 ps
   6_0_hold fast: setup WNS 170.8 ps, TNS 0.0 ps, hold WNS -11.3 ps
   6_0_hold: 162060 cells, LVT 22.6%, RVT 58.1%, SLVT 19.3%

The repair took 5 minutes. After legalization, and with the router's
estimates for the new nets, hold at FF reads -11.3 ps, against -27.8 ps
before.

Global routing
--------------

.. code-block:: none

   M2              811489        338917           41.76%             0 /  0 /  0
   M3             1723431        709567           41.17%             0 /  0 /  0
   M4             1307097        321147           24.57%             0 /  0 /  0
   M5             1437734        240044           16.70%             0 /  0 /  0
   M6             1089492        126246           11.59%             0 /  0 /  0
   M7             1096874         15034            1.37%             0 /  0 /  0
   Total          7466117       1750955           23.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1277421 um
   6_1_global_route_before_repair slow: setup WNS -42.4 ps, TNS -1011.0 ps, hold WNS 6.9 ps
   6_1_global_route_before_repair fast: setup WNS 174.5 ps, TNS 0.0 ps, hold WNS -8.8 ps
   [INFO RSZ-0038] Inserted 100 buffers in 54 nets.
   [INFO RSZ-0094] Found 125 endpoints with setup violations.
   6_1_global_route slow: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS -6.8 ps
   6_1_global_route fast: setup WNS 174.4 ps, TNS 0.0 ps, hold WNS -19.5 ps
   6_1_global_route: 162163 cells, LVT 22.6%, RVT 58.1%, SLVT 19.3%
   Design area 35781 um^2 58% utilization.
   [INFO ANT-0002] Found 0 net violations.

No overflow, with M2's demand down from 419,389 (run 7) to 338,917. Setup
is met on routed estimates. Slew and setup repair then took hold at FF from
-8.8 to -19.5 ps; the stage's report lists about ten failing endpoints in
``clk``, the worst ``u_list_builder/above_fb[0]`` to ``left_dy[5]``, and
the next from -11.1 ps down. A separate session on the saved database, with
the router's estimates, counted 50 endpoints failing hold at FF and 2 at SS.
These are left to a hold ECO on the routed block.

RTL comparison after global placement
-------------------------------------

``signoff``'s ``rtl`` check ran on this run's globally placed database
(``4_1_global.odb``, scan chains stitched) through a scratch copy of
``signoff/sbm.toml`` whose ``files.odb`` names it. This is not a sign-off
result.

.. code-block:: none

   FAIL  rtl          4 of 6 items passed, 2220 s
           fail registers: 2990 of 19233 registers' next states differ from the RTL: u_commit.bypass_base_q[0], u_commit.bypass_base_q[2], u_fetch.base_q[0], u_fetch.base_q[2], u_linebuf.copy_first_word_q[0] and 2985 more
           fail macros: 46 of 1483 macro inputs differ from the RTL: u_horizon.u_horizon.u_ram/addr_in[0], ...
           note: 169 registers of the RTL have no partner: u_temporal.lk_x_sb[1], ...
           note: 166 registers of the final netlist have no partner: u_ctrl.clear_first_q[0], ...

All 841 outputs, and every register's clock, edge, reset and set, are
proved equal to the RTL. With ``select_source_q`` and ``hold_kind_q`` kept
in binary, none of the points left names them. Of the 3,426 points not
proved, 37 differ, 55 are undecided and 2,999 are unmatched. The 37 that
differ are the horizon SRAM's address, the neighbour fetch's and the
commit's copies of the horizon base, the line buffer's first copy word, and
the temporal unit's stream CTU row (``st_y_ctb[4:0]``) and its two request
addresses. Each reads low bits of the horizon base (a multiple of 8) or of
a CTU position (a multiple of 32) that are registers in the RTL and
constants or merged flops in the netlist. The undecided ones are mostly the
GPM motion products (``p1_gpm_motion_q``, 27 bits); ``read_tag_d1_q`` of
the line buffer differs for a reason not yet found (synthesis's state
machine pass does not mark it).

A later RTL change (commit 080da47) stores only the live bits of the
horizon base (bits 5:3) and of the CTU positions (bits 13:5). The same check
on the floorplan netlist of that RTL, through a scratch configuration, left
1 differing point (``u_linebuf.read_tag_d1_q``), 44 undecided and 3,004
unmatched, with 166 RTL registers still unpaired (among them
``u_temporal.lk_x_sb[1:0]``), so the check still fails:

.. code-block:: none

   FAIL  rtl          4 of 6 items passed, 2021 s
           fail registers: 2962 of 19198 registers' next states differ from the RTL: u_linebuf.read_tag_d1_q, u_commit.enum_diag_q[0], ...
           fail macros: 43 of 1483 macro inputs differ from the RTL: u_linebuf.g_bank[3].u_linebuf_bank.u_ram/addr_in[0], ...

