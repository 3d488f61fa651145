Run 16: closure run
===================

Run 16 is ``make signoff`` on a clean clone of commit 99ae8b1 with an empty
build folder, ``FLOW_THREADS=14``, ``SIGNOFF_THREADS=14`` and
``SIGNOFF_FLAGS=--record``; the router ran at the new default of
``ROUTE_THREADS=8``. Against run 14 it changed three things:

- The SRAM branches aim at a lead of 90 ps at SS, the aim that the design
  plan derives (Clock tree, SRAM lead). ``flow/cts_branch.tcl`` still aimed
  at 60 ps, and in run 14 line-buffer bank 3 came out 35.1 ps ahead at FF,
  under the plan's 36 ps.
- The cell ECO keeps its 5 ps hold margin for more endpoints (run 14 capped
  it at 40, and two ``col_tdata`` port paths then missed at sign-off by
  0.33 ps).
- Detailed routing at 8 threads instead of 10, to bring its memory under
  40 GB.

Two fixes to the cell ECO stage went into the same clone while the run was
routing, before that stage started (the stage's content stamp covers its
scripts, and no earlier stage reads them):

- Commit 38aef8d. A trial of the stage on a copy of run 14's block showed
  that the clock sink moves of ca6029a, now that they take effect, leave
  the estimator's parasitics marked invalid, and hold repair then stopped
  with ``[ERROR EST-0104] inconsistent parasitics state``. The stage now
  estimates every net and reads the routed parasitics again after the
  moves. A session on the same block then ran the repair to its end.
- Commit 35bd71d, after the first pass of the stage failed (below): at most
  60 hold endpoints, and a window route that leaves a marker between a
  routed net and a held one routes the held net again with it.

Stage times and memory
----------------------

Each figure is from ``build/flow/stage_times.log`` (``/usr/bin/time``: wall
time and the peak resident memory of the stage's largest process).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 4 min 48 s
     - 0.7 GB
   * - floorplan, grid
     - 37 s
     - 1.1 GB
   * - global placement
     - 1 min 44 s
     - 2.6 GB
   * - placement with repair
     - 7 min 19 s
     - 3.6 GB
   * - clock trees (tree, then branches, reorder and repair)
     - 18 min 57 s
     - 4.6 GB
   * - hold repair on routed estimates
     - 7 min 43 s
     - 5.3 GB
   * - global routing
     - 6 min 15 s
     - 4.4 GB
   * - detailed routing (8 threads)
     - 1 h 38 min
     - 48.8 GB
   * - extraction
     - 2 min 52 s
     - 3.9 GB
   * - threshold-voltage ECO
     - 7 min 22 s
     - 5.4 GB

From the empty build folder to the threshold-voltage ECO took 2 h 36 min
(run 14: 2 h 17 min to the same point).

Router memory
-------------

At 8 threads the router peaked where it did at 10:

.. code-block:: none

   [INFO DRT-0267] cpu time = 03:39:57, elapsed time = 00:29:11, memory = 45192.61 (MB), peak = 46299.70 (MB)
   [INFO DRT-0267] cpu time = 04:52:53, elapsed time = 00:38:51, memory = 44418.67 (MB), peak = 47693.20 (MB)
   [INFO DRT-0267] cpu time = 11:19:37, elapsed time = 01:31:21, memory = 42747.39 (MB), peak = 47693.20 (MB)

Run 14 peaked at 47,758.70 MB at 10 threads. As in run 14, iteration 0 grew
from 6.3 GB to about 45 GB, and the memory stayed near 43 GB after it. The
thread count is therefore not what holds the memory. The window router of
the cell ECO shows the same growth: routing 385 nets in windows, with every
other net held, it went from 5.1 GB to 39.5 GB within the first 20% of its
iteration 0, as if it worked on the whole die. The 24 GB swap file that
was added by hand in run 14 was still on this machine; readings of
``swapon`` showed up to 1.3 GB of it in use during detailed routing and up
to 8.7 GB during the first pass of the cell ECO. The target of 40 GB with no swap is missed again; the
growth during iteration 0, independent of the threads and of the number of
routed nets, is the lead for the next attempt.

Routing
-------

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 35120.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 3513.
   [INFO DRT-0199]   Number of violations = 1858.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow. Detailed routing converged in seven
iterations, one fewer than run 14.

Timing through the threshold-voltage ECO
----------------------------------------

.. code-block:: none

   4_place slow: setup WNS 18.8 ps, TNS 0.0 ps, hold WNS 8.7 ps
   5_cts slow: setup WNS 2.9 ps, TNS 0.0 ps, hold WNS 10.9 ps
   5_cts fast: setup WNS 145.1 ps, TNS 0.0 ps, hold WNS -30.4 ps
   6_0_hold slow: setup WNS -29.5 ps, TNS -781.0 ps, hold WNS 5.3 ps
   6_0_hold fast: setup WNS 132.2 ps, TNS 0.0 ps, hold WNS 3.5 ps
   6_1_global_route slow: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 6.5 ps
   6_1_global_route fast: setup WNS 133.2 ps, TNS 0.0 ps, hold WNS -4.3 ps
   6_2_route_extracted slow: setup WNS -23.6 ps, TNS -23.6 ps, hold WNS 5.0 ps
   6_2_route_extracted fast: setup WNS 153.7 ps, TNS 0.0 ps, hold WNS -3.2 ps
   6_3_eco_before: 9 pins over their slew limit
   eco: 91 threshold-voltage swaps kept, 0 tried and undone
   6_3_eco_after slow: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
   6_3_eco_after typical: setup WNS 114.0 ps, TNS 0.0 ps, hold WNS 3.6 ps
   6_3_eco_after fast: setup WNS 153.8 ps, TNS 0.0 ps, hold WNS 2.0 ps
   6_3_eco_after: 0 pins over their slew limit

The hold repair after the tree stopped at -30.6 ps at FF with 120 buffers
(``RSZ-0064``, unable to repair all hold checks within margin; run 14
inserted 4,581 there and reached its margin), and the repair on routed
estimates then inserted 973 and met its 5 ps margin. The block goes into
routing with about 3,900 fewer hold buffers than run 14's, at the same
setup slack after the threshold-voltage ECO (+11.3 ps against +9.4 ps). Why
the repair after the tree stopped early was not looked into.

The SRAM branches, on placement estimates at SS in the tree stage:

.. code-block:: none

   cts: 683 tree buffers, register mean arrival 390.3 ps at SS
   cts: u_horizon/u_horizon/u_ram clock at 292.0 ps, 98.3 ps ahead of the registers
   cts: u_linebuf/g_bank\[0\].u_linebuf_bank/u_ram clock at 301.3 ps, 89.0 ps ahead of the registers
   cts: u_linebuf/g_bank\[1\].u_linebuf_bank/u_ram clock at 301.3 ps, 89.0 ps ahead of the registers
   cts: u_linebuf/g_bank\[2\].u_linebuf_bank/u_ram clock at 299.3 ps, 91.0 ps ahead of the registers
   cts: u_linebuf/g_bank\[3\].u_linebuf_bank/u_ram clock at 302.2 ps, 88.2 ps ahead of the registers
   cts: u_temporal/u_colbank0/u_ram clock at 303.8 ps, 86.5 ps ahead of the registers
   cts: u_temporal/u_colbank1/u_ram clock at 305.1 ps, 85.2 ps ahead of the registers

The cell ECO, first pass
------------------------

The stage moved the same seven registers from branch nets to leaf nets as
run 14 tried to, and this time the moves took effect. Hold at FF fell from
+2.0 to -8.8 ps, at the scan inputs of moved registers, whose clocks now
arrive later. With 186 endpoints under the 5 ps margin, the repair added
188 cells and the stage routed 386 nets in windows:

.. code-block:: none

   eco_clock: 7 registers moved from branch nets to leaf nets
   eco_insert: 186 hold endpoints under 5.0 ps with the scan enable free
   [INFO RSZ-0032] Inserted 75 hold buffers.
   eco_cells: 188 new and 0 resized cells to place, 147225 placed cells locked
   [ERROR DRT-1231] Pin u_ctrl/sl_poc_l1_q\[204\]$_DFF_P_/SE does not have access point
   eco_cells: DRT-1231 at u_ctrl/sl_poc_l1_q\[204\]$_DFF_P_/SE of untouched net scan_enable_tree_0_295_net; it is routed again with the touched nets
   [INFO DRT-0199]   Number of violations = 354.   (iteration 0)
   ... 24, 27, 22, 22, 20, 20, 20, 20
   eco_route: 20 markers left, 20 of them on routed nets or new cells
   Error: eco_insert.tcl, 187 eco_insert: the block has unrouted nets

Eleven of the markers are M2 shorts between a new buffer's net and a held
net beside it (``net14280`` and ``clknet_leaf_447_clk_regs``, for one): the
new cells were legalized into gaps whose neighbours' M2 wires, held fixed,
left them no way out, and the router may not move a held wire. The window
router also peaked at 45.4 GB in this pass, and 8.7 GB of swap were used.
The stage stopped, as it must on an unrouted block, and ``make signoff``
stopped with it.

Commit 35bd71d takes at most 60 endpoints, as fewer cells mean fewer such
gaps, and after a window route with markers it routes again the held nets
that share a marker with a routed net (13 nets in this pass), up to the
stage's three attempts. ``make signoff`` then went on in the same build
folder and redid the cell ECO only.

The cell ECO, second pass
-------------------------

.. code-block:: none

   eco_insert: 186 hold endpoints under 5.0 ps with the scan enable free
   eco_insert: hold margin lowered to 3.129802 ps, 61 endpoints under it
   [INFO RSZ-0032] Inserted 62 hold buffers.
   6_4_eco_cells_edited fast: setup WNS 153.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, 5.0 ps with the scan enable free
   eco_cells: 62 new and 0 resized cells to place, 147225 placed cells locked
   attempt 1: DRT-1231 at u_ctrl/sl_poc_l1_q\[204\]$_DFF_P_/SE (untouched net), 330.59 s, 41.4 GB
   attempt 2: 138 nets; 203, 10, 9, 5, 5, 5, 5 markers; 1359.09 s, 45.1 GB
   eco_cells: 5 held nets share markers with the routed nets; they are routed again with them
   attempt 3: 143 nets; 212, 5, 3, 0 markers; 1373.15 s, 46.6 GB
   eco_insert: the wires of 143 touched nets equal the window route's
   compare_wires: 150579 untouched nets compared (150252 with wires), 0 differ, 0 missing after, 0 new and unlisted, 143 of 143 touched nets excluded
   compare_wires: PASS, every untouched net's wires are unchanged
   6_4_eco_cells_after slow: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 6.4 ps, 6.4 ps with the scan enable free
   6_4_eco_cells_after typical: setup WNS 114.0 ps, TNS 0.0 ps, hold WNS 2.7 ps, 2.7 ps with the scan enable free
   6_4_eco_cells_after fast: setup WNS 153.8 ps, TNS 0.0 ps, hold WNS -8.0 ps, -8.0 ps with the scan enable free
   6_4_eco_cells_after: 0 pins over their slew limit

The marker rerouting worked: the five held nets that blocked new pins were
routed again with the touched nets, and the third attempt ended with no
marker and every untouched net's wires unchanged. The stage took 1 h 15 min
and peaked at 46.6 GB, against run 14's 40 min and 30.8 GB, because each
window route took over 20 minutes with the machine's memory full.

Hold at FF, however, is -8.0 ps after the stage's extraction, where the
repair had left +5.0 ps. A session of ``sta`` on the stage's database and
parasitics lists eight endpoints under zero at FF (-8.0 to -2.7 ps), among
them ``u_eval_array/g_lane[0].u_lane/g_component[1].rounded_q[21]`` (-8.0
ps: launched at 205.7 ps, captured at 266.5 ps) and the moved register
``u_eval_array/g_setup_select[8].select_q`` (-7.4 ps at its scan input).
The likely cause is in the stage itself. The clock sink moves change the
leaf nets that take the moved registers (a pin and up to 57.5 um of wire
each), but the hold repair times those nets with their routed parasitics
from before the moves: in the trial session on run 14's block, estimating
the moved nets again after the routed parasitics were read left the moved
pins' arrivals unchanged to six decimals, so the routed figures win over
an estimate. The repair would then see the leaves' old delays while the
registers on them come out later once the block is extracted. Which leaf
nets the eight endpoints hang on was not checked. The fix is to move the
sinks where their nets are routed and extracted before any hold repair
reads them: in the clock tree stage, before the hold repairs, or in a first
ECO round that routes and extracts the clock nets before a second round
repairs hold. Commit 8044326 takes the first way: ``flow/cts.tcl`` moves
them right after the tree is built. A session of that stage on run 16's
placement moved the same seven registers in 59 s; the whole flow has not
been run with it.

Sign-off
--------

``make signoff`` went on to the final database (6 min 26 s, with fill), the
GDS (20 s) and the sign-off run beside the own checks (about 38 min):

.. code-block:: none

   PASS  lvs          7 of 7 items passed, 500 s
   PASS  electrical   19 of 19 items passed, 765 s
   FAIL  slack        34 of 36 items passed, 773 s
           fail hold/func/FF: -0.007988 ns (at least 0), u_eval_array/top_q[60]$_DFFE_PP_/QN to u_eval_array/g_lane[0].u_lane/g_component[1].rounded_q[21]$_DFF_P_/D; 16 of 39283 endpoints miss, by 0.05149 ns in all
           fail hold/scan/FF: -0.007988 ns (at least 0), u_eval_array/top_q[60]$_DFFE_PP_/QN to u_eval_array/g_lane[0].u_lane/g_component[1].rounded_q[21]$_DFF_P_/D; 16 of 58322 endpoints miss, by 0.05149 ns in all
   PASS  drc          3 of 3 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  clocks       16 of 16 items passed, 1717 s
   PASS  routing      6 of 6 items passed, 2157 s
   SIGNOFF FAIL sbm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read the same hold miss as the flow (-7.99 ps against -8.0 ps).
Clock slew now passes: 57.6 ps at TT at worst, against 93.3 ps in run 14,
with the seven registers on leaf nets. Setup is +11.3 ps, the clock skew
figure 81.2 ps, power 66.9 mW at TT and IR drop 2.17%; every other group
passed. The own checks all passed on the final block: floorplan, slices,
design report (19.32% SLVT, 57.39% utilization), scan shift and four-state
simulations, and the clock report with all 14 SRAM checks. The SRAM leads
are 79.8 to 90.6 ps at SS and 37.4 to 57.9 ps at FF (run 14: 35.1 to 43.5
ps at FF, bank 3 under 36 ps); the registers of ``clk`` spread from 339.6
to 420.8 ps at SS and from 214.2 to 280.4 ps at FF (run 14: 96.1 and 80.8
ps). ``runs/signoff.csv`` was renewed by this run's ``--record``.

So run 16 closes clock slew and the SRAM leads, and leaves hold at FF, which
its own cell ECO broke; the next run is to take the clock sink moves of
commit 8044326 through the whole flow.
