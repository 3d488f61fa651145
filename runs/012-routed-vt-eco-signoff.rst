Run 12: routed block of the frozen RTL, threshold-voltage ECO, sign-off
======================================================================

Run 12 took the RTL of commit 3f3a968 (each value stored once, only live
bits) through the flow of commit 51c5a6f from an empty build folder, with
``FLOW_THREADS=8``. The stages through global routing ran in the previous
session (``runs/011-clock-layers-sram-feeds-eco.rst`` gives their figures);
detailed routing (10 router threads), the ECO, the final database, the GDS
and the whole sign-off run followed on the same build folder, whose content
stamps let ``make`` continue from global routing; the stages from
extraction on ran with the flow of commit 3ef0fb0 (the detailed routing
stage's sources are those of 51c5a6f).

ECO without a second routing pass
---------------------------------

The buffer ECO of run 11 (commit 9c6585c) inserts cells, so its routing
pass had to route again. In a session of its own the detailed router does
not keep the routed nets: on run 10's block it read pin access again for 25
minutes and had run the first iteration over the whole die for 50 minutes
at 44 GB, 80% of the way, when it was stopped. That is as long as the
routing stage itself, and run 11's ECO never finished inside a session.

The ECO now swaps cells between their R, L and SL threshold voltages only
(``flow/vt_eco.tcl``, commit 69004f9). In the ASAP7 library the three forms
of a cell share outline, site and pin shapes; only the implant layers
differ, which the script checks for every pair of masters before the first
swap between them. No cell moves and no wire changes, so the routed block
stays routed and the stage takes minutes. In order, the stage

- gives each SRAM's branch buffer (``sram_clock_buffer_*``, which drives
  that SRAM's clock pin alone) the flavour that brings the SRAM clock
  nearest 60 ps ahead of the registers' mean at SS within the check's band
  (40 to 80 ps at SS, at least 36 ps at FF);
- swaps the driver of each pin over the slew limit one step faster, clock
  tree cells left alone;
- swaps cells on each failing setup path one step faster, longest stage
  first, keeping hold through the cell at 2 ps or at what it had;
- swaps cells on each failing hold path (scan enable free) one step
  slower, most setup slack first, keeping setup through the cell at 3 ps or
  at what it had.

Every swap is kept only if the endpoint's slack improves and the other
check holds; each one, kept or undone, is listed in
``reports/6_3_eco_swaps.log``. Timing is read at SS, TT and FF, as sign-off
reads it; the flow's other stages read SS and FF only.

Tried first on run 11's routed block and its extracted parasitics (the
stage run by hand with ``FLOW_DIR`` on a copy of that block):

.. code-block:: none

   6_3_eco_before slow: setup WNS -18.6 ps, TNS -346.6 ps, hold WNS 5.1 ps
   6_3_eco_before typical: setup WNS 118.4 ps, TNS 0.0 ps, hold WNS 0.5 ps
   6_3_eco_before fast: setup WNS 157.1 ps, TNS 0.0 ps, hold WNS -4.1 ps
   6_3_eco_before: 101 pins over their slew limit
   ...
   eco: 249 threshold-voltage swaps kept, 10 tried and undone
   6_3_eco_after slow: setup WNS -3.2 ps, TNS -3.2 ps, hold WNS 10.0 ps
   6_3_eco_after typical: setup WNS 118.4 ps, TNS 0.0 ps, hold WNS 4.8 ps
   6_3_eco_after fast: setup WNS 157.1 ps, TNS 0.0 ps, hold WNS -0.7 ps
   6_3_eco_after: 69 pins over their slew limit
   6_3_eco: 356097 cells, LVT 27.6%, RVT 54.1%, SLVT 18.3%

The SRAM branches, before and after (lead at SS, then at FF, in ps; the
band is 40 to 80 at SS and at least 36 at FF):

.. list-table::
   :header-rows: 1

   * - SRAM
     - before
     - after, flavour
   * - u_horizon
     - 89.7, 48.2 (outside)
     - 74.7, 41.2, R
   * - u_linebuf bank 0
     - 68.4, 42.4
     - 57.7, 37.7, R
   * - u_linebuf bank 1
     - 71.3, 31.9 (outside)
     - 80.5, 35.3, SL (outside by 1.3)
   * - u_linebuf banks 2 and 3
     - 80.7, 38.8 (outside)
     - unchanged, L (outside by 0.7)
   * - u_colbank0
     - 72.3, 33.0 (outside)
     - 82.7, 36.8, SL (outside by 2.7)
   * - u_colbank1
     - 67.0, 40.7
     - unchanged, L

One of the five misses came into the band, and three of the other four
came closer. A flavour step moves a lead by 7 to 15 ps at SS, and these
branches allow less: their FF lead is about half the SS lead, so 36 ps at
FF needs about 75 ps at SS, which leaves a window of 5 ps. The feeds have
to be chosen on routed parasitics to do better. What swaps cannot mend:

- the 69 slew misses are the loads of one 105-load net in u_out_packer
  (``load_slew2742``, already SL and BUFx24), at up to 367 ps against 320:
  it needs its loads split by buffers;
- the reset synchronizers' first stages miss hold in scan mode by 49.3
  and 46.8 ps from rst_n and reg_rst_n: that needs delay cells on the
  reset paths, best put in before detailed routing.

A first try in an interactive session left setup at -457.8 ps at SS after
its slew pass, and its setup pass brought it back to -3.2 ps; those swaps
were not logged, so the cause was not read. Since then the slew pass leaves
clock tree cells alone and undoes a swap that leaves setup through the cell
below zero, and every swap is logged; in the run above the slew pass moved
SS TNS from -346.6 to -343.2 ps and WNS not at all.

Detailed routing
----------------

The router (10 threads, five iterations, fill placed first) took 2 h 49
min, with up to 47.7 GB (the machine's 47 GB of memory and its swap file),
and left 3 markers: two M3 spacings between a signal wire and a VSS strap,
and one M2 short of 1 by 18 nm between two nets of u_out_packer
(``reports/6_2_route_drc.rpt``). No antenna violations.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 36098.    (first iteration)
   [INFO DRT-0199]   Number of violations = 4399.
   [INFO DRT-0199]   Number of violations = 2888.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0267] cpu time = 25:17:34, elapsed time = 02:49:17, memory = 41339.85 (MB), peak = 47689.42 (MB)
   [INFO ANT-0002] Found 0 net violations.

The markers fell by a factor of four to seven in each of the last
iterations, so a sixth iteration (a few minutes) would likely have cleared
them; ``ROUTE_END_ITER`` sets the count, and the stage's default of five is
for the next run to raise.

On the extracted parasitics, before the ECO, run 12 misses setup by more
than run 11 did, and hold by more at both corners:

.. code-block:: none

   6_2_route_extracted slow: setup WNS -33.5 ps, TNS -364.0 ps, hold WNS -4.9 ps
   6_2_route_extracted fast: setup WNS 124.7 ps, TNS 0.0 ps, hold WNS -12.4 ps
   6_2_route_extracted: 354190 cells, LVT 27.8%, RVT 55.2%, SLVT 17.0%

Global routing had shown -5.1 ps at SS and -18.4 ps of hold at FF on its
estimates (``runs/011-clock-layers-sram-feeds-eco.rst``).

The ECO on run 12
-----------------

``make signoff`` went on from the routed database through extraction, the
ECO, the final database and the GDS. The ECO's first run stopped in its
hold pass with a segmentation fault in the timer (a query on one path
started a timing update that freed the other paths); commit 3ef0fb0 reads
every path to names first, and the second run finished in 20 minutes:

.. code-block:: none

   6_3_eco_before slow: setup WNS -33.5 ps, TNS -364.0 ps, hold WNS -4.9 ps
   6_3_eco_before typical: setup WNS 83.4 ps, TNS 0.0 ps, hold WNS -8.1 ps
   6_3_eco_before fast: setup WNS 124.7 ps, TNS 0.0 ps, hold WNS -12.4 ps
   6_3_eco_before: 227 pins over their slew limit
   vt_eco: slew round 1, 227 pins over their limit
   vt_eco: slew round 3, 179 pins over their limit
   vt_eco: setup round 1, 44 endpoints under 3.0 ps
   vt_eco: setup round 2, 0 endpoints under 3.0 ps
   vt_eco: hold round 1, 139 endpoints under 2.0 ps
   vt_eco: hold round 3, 2 endpoints under 2.0 ps
   eco: 190 threshold-voltage swaps kept, 3 tried and undone
   6_3_eco_after slow: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 11.5 ps
   6_3_eco_after typical: setup WNS 83.4 ps, TNS 0.0 ps, hold WNS 5.1 ps
   6_3_eco_after fast: setup WNS 124.7 ps, TNS 0.0 ps, hold WNS -3.2 ps
   6_3_eco_after: 179 pins over their slew limit
   6_3_eco: 354190 cells, LVT 27.7%, RVT 55.3%, SLVT 17.0%

What is left after the ECO:

- Hold at FF, -3.2 ps at two scan shift paths, each a flop's QN wired
  straight to the next flop's SI, launched 51 and 49 ps earlier than it is
  captured (for example ``u_eval_array/g_corner[3].valid_q`` at 196.3 ps to
  ``u_commit/stage_a_grad1_q[28]`` at 247.3 ps). The first launching flop
  is already R, the slowest flavour; the second (SDFHx3, L) was not swapped
  either, and the swap log has no entry for it, so why the pass left it
  was not traced. With no cell between the flops, these paths need a delay
  cell.
- Slew: 179 pins over 320 ps, 154 of them on the select nets of
  ``u_eval_array/u_out_packer``, which reach more than 100 loads each
  (driven by BUFx24 buffers, already SL), and most of the rest in
  u_linebuf. Their loads have to be split by buffers before routing, or the
  selects duplicated in the RTL.
- The reset synchronizers' first stages miss hold in scan mode by 84.1 ps
  (from rst_n) and 56.7 ps (from reg_rst_n), and
  ``u_commit/writer_current_q`` by 11.5 ps from rst_n, at the reference
  registers that the ECO chooses. These need delay cells on the reset paths.
- SRAM leads: the branch buffers took R, SL or L as below; three SRAMs stay
  short of 36 ps at FF.

Own checks on the final database
--------------------------------

``make signoff`` runs the own checks beside the sign-off run:

.. code-block:: none

   report_clock: clk slow: insertion delay min 311.9, mean 355.9, max 393.5 ps, skew 81.7 ps over 17786 registers
   report_clock: clk fast: insertion delay min 195.4, mean 229.6, max 260.6 ps, skew 65.3 ps over 17786 registers
   report_clock: reg_clk slow: insertion delay min 366.6, mean 373.3, max 380.7 ps, skew 14.1 ps over 1208 registers
   report_clock: PASS clk and reg_clk balance at slow: reg_clk mean 373.3 ps, clk registers from 311.9 to 393.5 ps
   report_clock: PASS clk and reg_clk balance at fast: reg_clk mean 224.9 ps, clk registers from 195.4 to 260.6 ps
   report_clock: PASS SRAM u_horizon/u_horizon/u_ram at slow: arrival 282.5 ps, 73.4 ps ahead of the registers' mean (40 to 80 ps)
   report_clock: PASS SRAM u_horizon/u_horizon/u_ram at fast: arrival 189.9 ps, 39.6 ps ahead of the registers' mean (at least 36 ps)
   report_clock: PASS SRAM u_linebuf/g_bank[0].u_linebuf_bank/u_ram at fast: arrival 192.6 ps, 36.9 ps ahead of the registers' mean (at least 36 ps)
   report_clock: PASS SRAM u_linebuf/g_bank[1].u_linebuf_bank/u_ram at fast: arrival 184.3 ps, 45.2 ps ahead of the registers' mean (at least 36 ps)
   report_clock: FAIL SRAM u_linebuf/g_bank[2].u_linebuf_bank/u_ram at fast: arrival 195.9 ps, 33.6 ps ahead of the registers' mean (at least 36 ps)
   report_clock: FAIL SRAM u_linebuf/g_bank[3].u_linebuf_bank/u_ram at fast: arrival 197.0 ps, 32.6 ps ahead of the registers' mean (at least 36 ps)
   report_clock: FAIL SRAM u_temporal/u_colbank0/u_ram at fast: arrival 193.8 ps, 35.7 ps ahead of the registers' mean (at least 36 ps)
   report_clock: PASS SRAM u_temporal/u_colbank1/u_ram at fast: arrival 192.8 ps, 36.8 ps ahead of the registers' mean (at least 36 ps)
   report_clock: 10935 hold buffers (BUFx2_ASAP7_75t_R 10935)
   report_clock: 228 hold buffers in front of 228 of the 1476 SRAM inputs
   report_clock: FAIL, 3 checks failed
   report_design: PASS SLVT share 18.79% of logic cells (limit 35%)
   report_design: utilization 57.43%, counting logic cells (buffers, clock tree and hold cells included) and macros over the core, without taps, end caps, fillers or decaps
   report_design: PASS outline aspect 1.5004 (target 1.5 within 1%)
   report_design: PASS slice rows: 334 of the 334 slice rows are free rows above the line buffer

All seven SRAMs are 63.2 to 73.4 ps ahead at SS, inside the band; at FF
three fall 0.3 to 3.4 ps short of 36 ps. The floorplan, slice, design
report and four-state checks pass.

The whole sign-off run
----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/sbm.toml``
(14 threads) on run 12's final database beside the own checks. The
report's lines for each group, as printed (the ``open:`` texts, which quote
the pending rows of that time, cut):

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 126 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  structure    7 of 7 items passed, 153 s
   PASS  bench        14 of 14 items passed, 166 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 504 s
   PASS  crossings    7 of 7 items passed, 514 s
   PASS  coverage     3 of 3 items passed, 578 s
   FAIL  rtl          6 of 7 items passed, 667 s
           fail pending/*: nothing fails under the pending row sbm:rtl: remove the row
   PASS  gatesim      20 of 20 items passed, 790 s
   FAIL  lvs          6 of 7 items passed, 1271 s
           fail shorts: 1 shorts: u_eval_array/u_out_packer/_03567_ to u_eval_array/u_out_packer/_03568_
   PASS  macros       15 of 15 items passed, 1364 s
   PASS  power        4 of 4 items passed, 1522 s
   PASS  parasitics   3 of 3 items passed, 1684 s
   OPEN  electrical   7 of 13 items passed, 1685 s
           fail slew/func/SS: 36 pins over; worst u_list_builder/_22758_/B 0.3257 ns (at most 0.32), ...
           fail slew/func/TT: 49 pins over; worst u_eval_array/u_out_packer/_05760_/B 0.3351 ns (at most 0.32), ...
           fail slew/func/FF: 154 pins over; worst u_eval_array/u_out_packer/_05760_/B 0.3597 ns (at most 0.32), ...
           (the same three in scan mode)
   OPEN  slack        32 of 36 items passed, 1694 s
           fail hold/func/FF: -0.003167 ns (at least 0), u_eval_array/g_corner[3].valid_q$_DFF_P_/QN to u_commit/stage_a_grad1_q[28]$_DFF_P_/SI; 2 of 39283 endpoints miss, by 0.006314 ns in all
           fail hold/scan/SS: -0.08859 ns (at least 0), rst_n to u_core_reset/stage1_q$_DFF_P_/D; 2 of 58322 endpoints miss, by 0.1456 ns in all
           fail hold/scan/TT: -0.073245 ns (at least 0), rst_n to u_core_reset/stage1_q$_DFF_P_/D; 3 of 58322 endpoints miss, by 0.1234 ns in all
           fail hold/scan/FF: -0.066249 ns (at least 0), rst_n to u_core_reset/stage1_q$_DFF_P_/D; 8 of 58322 endpoints miss, by 0.1398 ns in all
   PASS  corners      11 of 11 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 1987 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  exceptions   3 of 3 items passed, 3587 s
   PASS  constrained  19 of 19 items passed, 3588 s
   OPEN  clocks       14 of 16 items passed, 3588 s
           fail slew/func/TT: 64.984 ps (at most 60), u_temporal/st_cur_diff1[6]$_DFF_P_/CLK; 7 of 18994 pins over
           fail slew/scan/TT: 64.984 ps (at most 60), u_temporal/st_cur_diff1[6]$_DFF_P_/CLK; 7 of 18994 pins over
   PASS  sdc          21 of 21 items passed, 3591 s
   FAIL  routing      4 of 7 items passed, 5593 s
           fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VSS and u_ctrl/slice_next[127] at 111.731 33.480 um, VSS and u_temporal/u_scale1/_0282_ at 111.731 256.500 um
           fail rules/Short/M2: 1 in .../routing/violations.txt: u_eval_array/u_out_packer/_03567_ and u_eval_array/u_out_packer/_03568_ at 175.019 162.423 um
           fail shorts: 1 shorts: u_eval_array/u_out_packer/_03567_ to u_eval_array/u_out_packer/_03568_ on M2 at 175.018 162.423 um
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cu8x8_cycles=14.73 bench_header_latency_cycles=56 bench_affine128_cycles=255 synth_cells=1.4354e+05 die_area_um2=62481 core_area_um2=61383 cell_area_um2=21122 wire_length_um=1.0061e+06 power_mw=64.483 period_ns=1.111 setup_slack_ns=0.006198 hold_slack_ns=-0.08859 timed_endpoints=99229 exceptions=7 excepted_endpoints=8 max_delays_ns=3.333
   SIGNOFF FAIL sbm (not signed off): 22 passed; failed: rtl, routing, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 h 35 min. ``runs/signoff.csv`` holds its figures, written
by ``signoff run --record``.

What the run shows:

- Setup is met in both modes at SS, TT and FF (+6.2 ps worst): the first
  routed block to meet it in sign-off.
- The RTL comparison passes every item on the routed block; the group fails
  only because the pending row written for run 10's block was still there.
  The row is removed, and the RTL is frozen at 3f3a968.
- The routing group finds the router's 3 markers, and LVS the M2 short
  among them; DRC passes on the windows that the deck drew, as for run 10.
- Hold, slew and the scan-mode reset hold are as the ECO left them.
- Clock slew at TT is over 60 ps at 7 clock pins (65.0 ps), as in run 10
  (64.0 ps at 6), although the clock nets are now routed on M4 to M7.
- IR drop is 2.78% on VDD and 2.94% on VSS, within 3% but close to it.
