Run 17: router memory, and the closure run
==========================================

Run 17 began on a new machine with 47 GB of memory and no swap file, where
detailed routing at its run 16 peak of 47.7 GB could not have finished. It
is ``make signoff`` on a clean clone of main (commit 3dfa29d at first) with
an empty build folder, ``FLOW_THREADS=14``, ``SIGNOFF_THREADS=14`` and
``SIGNOFF_FLAGS=--record``. It was run to global routing first, the
router's memory was measured on that global route with the probes in
``scripts/router_probe``, and the cause found there was fixed in the power
grid (commit 6628153). ``make signoff`` then went on in the same clone and
build folder, which redid every stage from the power grid on. The flow
files of every stage that made the final block are those of commit
422e1d6; the commits pulled into the clone after it (ea65ba5, 7444c38,
3e6bb4f) changed only this record, the probe scripts and the pending list.

Router memory: the probes
-------------------------

Each probe ran the router's first iteration (iteration 0) with the flow's
layers, and ``monitor.sh`` read the process's resident memory every 15 s.
Iteration 0 hands its workers to the threads in four batches, one for each
square of a 2 by 2 checkerboard of 7 by 7 routing cells (358 by 537 cells
of 0.57 um, about 1,000 workers a batch), and its progress lines show where
a batch ends: the marker count rises at 30%, when the first batch's
workers write back.

.. list-table::
   :header-rows: 1

   * - probe
     - database, setting
     - threads
     - memory at the end of the first batch
   * - p0
     - run 17's placement, global routing in the probe (no clock tree)
     - 6
     - 18.5 GB (20.2 GB at 70%)
   * - p1
     - the same
     - 8
     - 18.7 GB
   * - p2
     - run 17's ``6_1_global_route.odb``, the flow's command with its
       report options
     - 8
     - 33.7 GB
   * - p3
     - the same without the report options
     - 8
     - stopped at 20% at 28.2 GB, on the same curve as p2
   * - p4
     - p3 with jemalloc in place of the C library's allocator
     - 8
     - stopped at 10% at 21.3 GB, on the same curve as p2
   * - p6
     - p3 with the M1 to M2 rail cuts spread to a 0.54 um pitch in the
       loaded database
     - 8
     - 21.3 GB; iteration 0 ended at 31.5 GB, peak 32.8 GB

What the probes show:

- The thread count does not set the memory (p0 and p1), nor do the
  report options (p2 and p3), nor the allocator (p4: jemalloc gives the
  same growth, so the memory is held by live objects, not by freed memory
  that the allocator keeps).
- Almost all the growth happens during the first batch and stays; later
  batches add little. The router keeps each finished worker, with the
  shapes that it loaded for its region, until the whole batch has ended, so
  the peak is about what one quarter of the die's workers hold at once.
- The largest part of what a worker loads is the power grid's V1 cuts.
  The router's region query counted 5,042,601 V1 shapes against 3,080,943
  on M1 (every cell pin and obstruction) and 154,670 on M2. The grid's M1
  to M2 connection put a cut every 36 nm along the whole length of every
  rail: arrays of up to 5,608 cuts (``via1_2_201906_18_1_5608_36_36``).
  With the cuts at 0.54 um (p6: 605,265 V1 shapes), the first batch ended
  at 21.3 GB instead of 33.7 GB and the whole of iteration 0 peaked at
  32.8 GB, against run 16's 46.3 GB at the same point. Its marker counts
  were unchanged at the 30% and 60% marks (6,976 and 13,085), and it ended
  iteration 0 with 35,936 markers (run 16: 35,120).
- p1 and p3 differ by 15 GB at the end of the first batch although their
  shape counts differ by under 4%: the placement has no clock tree and
  about 8,000 fewer cells. What makes the difference was not found.

A fifth probe that removed and rebuilt the whole grid with ``pdngen
-ripup`` in the loaded database stopped at once with ``[CRITICAL
ORD-2008] unknown master term type``; the change was therefore tried by
editing the cut arrays' parameters in place (p6), and made in the flow in
``flow/pdn.tcl``. The probes ran beside run 17's stages, so their times are
not comparable; their memory is.

The fix: ``add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54
0.54}``. At run 16's 66.9 mW a VDD rail carries about 0.8 uA per um of its
length, so a cut carries under half a microampere and no point of an M1
rail is more than 0.27 um from a cut. The sign-off IR check of this run
says whether the drop moved (run 16: VDD and VSS within 2.17%).

Since the thread count does not set the memory, the router and the ECO's
window routes now run at 14 threads (``ROUTE_THREADS``, commit 422e1d6).

Detailed routing
----------------

With the grid's new cuts, on 14 threads, from ``build/flow/6_2_route.log``:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 35936.   (iteration 0)
   [INFO DRT-0267] cpu time = 03:01:00, elapsed time = 00:14:05, memory = 32234.82 (MB), peak = 34711.91 (MB)
   [INFO DRT-0199]   Number of violations = 3493.
   [INFO DRT-0267] cpu time = 03:28:36, elapsed time = 00:16:11, memory = 33840.89 (MB), peak = 37877.56 (MB)
   [INFO DRT-0199]   Number of violations = 1773.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 4)
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 08:21:09, elapsed time = 00:40:26, memory = 32937.82 (MB), peak = 37926.85 (MB)
   [INFO ANT-0002] Found 0 net violations.

The router ended with no marker after five iterations (run 16: seven), in
40 min 26 s (run 16: 1 h 31 min at 8 threads). The stage took 45 min 29 s
and peaked at 38,837,092 kB by ``/usr/bin/time``, that is 37.0 GiB or
39.8 GB; the router's own peak, 37,926.85 MB, is the same figure in MiB.
Run 16 peaked at 47,693.20 MB. The machine had no swap file
(``swapon --show`` printed nothing) and 47 GiB of memory. The target of
40 GB with no swap is met, by 3 GiB if read in GiB and by 0.2 GB if read in
decimal gigabytes; the earlier records gave the router's MB divided by
1,000 as GB, which reads 37.9 GB here.

Stage times and memory
----------------------

From ``build/flow/stage_times.log`` (``/usr/bin/time``: wall time and the
peak resident memory of the stage's largest process, in kB of 1,024 bytes,
given here in GiB). Synthesis and the floorplan come from the first pass;
the other stages from the second, which began at the power grid. The
stages from the grid to global routing ran beside the probes and CI, so
their times are a little long.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 4 min 7 s
     - 0.7 GiB
   * - floorplan
     - 19 s
     - 1.1 GiB
   * - grid
     - 15 s
     - 0.9 GiB
   * - global placement
     - 2 min 26 s
     - 2.5 GiB
   * - placement with repair
     - 6 min 0 s
     - 2.2 GiB
   * - clock tree (tree, with the branch-net sink moves)
     - 55 s
     - 2.4 GiB
   * - clock branches, reorder and repair
     - 20 min 1 s
     - 3.1 GiB
   * - hold repair on routed estimates
     - 7 min 36 s
     - 5.1 GiB
   * - global routing
     - 7 min 5 s
     - 4.2 GiB
   * - detailed routing (14 threads)
     - 45 min 29 s
     - 37.0 GiB
   * - extraction
     - 3 min 28 s
     - 3.8 GiB
   * - threshold-voltage ECO
     - 8 min 47 s
     - 5.1 GiB
   * - cell ECO (14 threads)
     - 39 min 17 s
     - 17.9 GiB

A small script read every ``openroad`` process's resident memory every
15 s from the cell ECO on; swap in use stayed at 0 kB (there was none).

Timing through the cell ECO
---------------------------

.. code-block:: none

   4_place slow: setup WNS 18.8 ps, TNS 0.0 ps, hold WNS 8.7 ps
   5_cts slow: setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 10.0 ps
   5_cts fast: setup WNS 144.4 ps, TNS 0.0 ps, hold WNS -29.9 ps
   6_0_hold slow: setup WNS -25.2 ps, TNS -568.4 ps, hold WNS 11.5 ps
   6_0_hold fast: setup WNS 132.4 ps, TNS 0.0 ps, hold WNS 5.0 ps
   6_1_global_route slow: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 11.6 ps
   6_1_global_route fast: setup WNS 133.2 ps, TNS 0.0 ps, hold WNS 1.7 ps
   6_2_route_extracted slow: setup WNS -22.5 ps, TNS -22.5 ps, hold WNS 4.0 ps
   6_2_route_extracted fast: setup WNS 154.2 ps, TNS 0.0 ps, hold WNS -4.3 ps
   eco: 47 threshold-voltage swaps kept, 0 tried and undone
   6_3_eco_after slow: setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 7.0 ps
   6_3_eco_after fast: setup WNS 154.4 ps, TNS 0.0 ps, hold WNS 1.8 ps
   6_3_eco_after: 0 pins over their slew limit

The clock tree stage moved seven registers from branch nets to leaf nets
(commit 8044326), the same seven as in run 16, before any repair:

.. code-block:: none

   eco_clock: u_eval_array/g_setup_select\[8\].select_q$_SDFFE_PN0P_/CLK moved from clknet_6_63__leaf_clk_regs to clknet_leaf_384_clk_regs (leaf buffer 57.5 um away)
   eco_clock: 7 registers moved from branch nets to leaf nets

The hold repair after the tree again stopped short at FF (``RSZ-0064``,
132 buffers, -29.9 ps), and the repair on routed estimates inserted 839
and met its 5 ps margin; 971 hold buffers in all before routing (run 16:
1,093).

The cell ECO:

.. code-block:: none

   eco_clock: 0 registers moved from branch nets to leaf nets
   eco_insert: 140 hold endpoints under 5.0 ps with the scan enable free
   eco_insert: hold margin lowered to 3.507639 ps, 61 endpoints under it
   [INFO RSZ-0032] Inserted 55 hold buffers.
   6_4_eco_cells_edited fast: setup WNS 154.4 ps, TNS 0.0 ps, hold WNS 3.5 ps, 3.5 ps with the scan enable free
   attempt 1: 110 nets; 54, 2, 2, 2, 2, 2 markers; 627.21 s, 18792088 kB
   eco_cells: 2 held nets share markers with the routed nets; they are routed again with them
   attempt 2: 112 nets; 53, ..., 0 markers; 580.99 s, 18819788 kB
   compare_wires: 151088 untouched nets compared (150761 with wires), 0 differ, 0 missing after, 0 new and unlisted, 112 of 112 touched nets excluded
   compare_wires: PASS, every untouched net's wires are unchanged
   6_4_eco_cells_after slow: setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 8.0 ps, 8.0 ps with the scan enable free
   6_4_eco_cells_after typical: setup WNS 114.4 ps, TNS 0.0 ps, hold WNS 4.5 ps, 4.5 ps with the scan enable free
   6_4_eco_cells_after fast: setup WNS 154.4 ps, TNS 0.0 ps, hold WNS 0.6 ps, 0.6 ps with the scan enable free
   6_4_eco_cells_after: 0 pins over their slew limit

(The two ``attempt`` lines are condensed from the stage's log and its two
route logs.) No sink was left to move, so the repair timed the leaf nets
as they are routed, and hold at FF stayed positive after extraction
(run 16: -8.0 ps). The extracted figure, +0.6 ps, is 2.9 ps under what the
repair left on its estimates. The window routes peaked at 17.9 GiB each
(run 16: 41.4 to 46.6 GB), with the grid's fewer V1 cuts.

Final database, GDS and sign-off
--------------------------------

.. code-block:: none

   [INFO DPL-0001] Placed 209256 filler instances.
   final slow: setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 8.0 ps
   final fast: setup WNS 154.4 ps, TNS 0.0 ps, hold WNS 0.6 ps
   final.odb: 262.16 s, 4780840 kB peak
   final.gds: 16.90 s, 1159736 kB peak

The own checks and the sign-off run went side by side
(``build/checks``):

.. code-block:: none

   PASS  floorplan
   PASS  slices
   PASS  design_report
   PASS  clock_report
   PASS  four_state_sim
   PASS  scan_shift_sim
   PASS  signoff
   SIGNOFF PASS sbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the sign-off run's report (``build/signoff/sbm/report.json``):

.. code-block:: none

   setup/func/SS 0.012417 ns (at least 0), u_eval_array/g_out_select[0].select_q$_DFF_P_/QN to u_eval_array/u_tmv_packer/point_place_q[9]$_DFF_P_/D
   hold/func/SS 0.008011 ns (at least 0), u_temporal/corner_mv1[33]$_SDFFE_PP0P_/QN to u_list_builder/cp4_mv[63]$_DFF_P_/SI
   hold/func/TT 0.004466 ns (at least 0), bad_index_q$_SDFF_PN0_/QN to u_regfile/error_q[1]$_SDFF_PN0_/D
   hold/func/FF 0.000242 ns (at least 0), cmd_data[2] to u_intake/u_cmd_skid/spare_q[2]$_DFF_P_/D
   hold/scan/FF 0.000242 ns (at least 0), cmd_data[2] to u_intake/u_cmd_skid/spare_q[2]$_DFF_P_/D
   slew/func/TT 55.374 ps (at most 60), u_temporal/st_cur_diff0[6]$_DFF_P_/CLK; 0 of 18994 pins over
   slew/func/SS 0 pins over; worst u_eval_array/u_tmv_packer/point_place_q[9]$_DFF_P_/D 0.3171 ns (at most 0.32)
   drop/VDD 2.1167 % (at most 3), 14.8 mV at clkbuf_6_0__f_clk_regs (38.988, 21.87)
   drop/VSS 2.379 % (at most 3), 16.7 mV at sram_clock_buffer_6 (111.51, 305.1)
   routing opens 0 of 151198 signal nets open
   lvs opens 0 of 151200 nets open
   goals die_area_um2 62481 (at most 62500)

Every check passed or had nothing to judge. Hold at FF is met by 0.24 ps
at an input port path (``cmd_data[2]``), where the flow's own extracted
timing read +0.6 ps; that margin is thin, and run 14 showed that the
sign-off run reads port paths a few tenths to 2.5 ps worse than the flow.
The static IR drop moved from run 16's 2.17% (VSS) to 2.38% (VSS) and
2.12% (VDD), within the 3% limit, with the M1 to M2 cuts at 0.54 um. The
block draws 66.9 mW at TT at the workload, as in run 16. The clock report
found all 14 SRAM leads within the plan's band (83.3 to 97.1 ps ahead at
SS, 45.8 to 61.1 ps at FF), ``clk`` spread over 74.5 ps at SS and 65.9 ps
at FF, ``reg_clk`` balanced within it, and no hold buffer in front of an
SRAM input. ``runs/signoff.csv`` was renewed by ``--record``. Before this
run the pending list's slack row was taken off (commit 3e6bb4f), as the
run was meant to decide it; the router memory row is taken off after it.

Run time from an empty build folder
-----------------------------------

Run 17 was not one uninterrupted ``make signoff``: it stopped after global
routing for the probes and went on from the power grid. The stages that
made the final block add up to 2 h 30 min from the empty build folder to
the GDS (the sum of the times above, synthesis and floorplan from the first
pass), and the own checks and the sign-off run took 29 min 46 s beside
each other (the sign-off run's own time, 1,785.88 s, the longest of them,
in ``build/checks/times.log``). Without the probes' pause that is 3 h 0 min
from an empty build folder to the verdict, against the aim of under five
hours. One uninterrupted ``make signoff`` from a
clean checkout of the final commit has not been run.

Hold buffers by path class
--------------------------

``scripts/hold_buffer_classes.tcl`` on the final block with its parasitics,
run after the sign-off (condensed):

.. code-block:: none

   Path class                                      Total
   scan shift clk to clk                            1366
   clk to clk D                                     1364
   reg_clk to clk D                                  875
   mixed                                             590
   from input port mv_data                           497
   from input port col_tdata                         445
   ...
   Total                                            5512

5,512 hold buffers (run 14: 5,060): 1,443 on scan shift paths, 1,364 on
functional ``clk`` to ``clk`` paths, 875 on ``reg_clk`` to ``clk`` paths,
1,233 behind input ports and 590 that serve several classes. The clock
report finds none in front of an SRAM input.

Hand-off views
--------------

``make views`` (``FLOW_THREADS=3``) on the final block, after the sign-off:

.. code-block:: none

   views: VDD pin with 9 shapes on M9, 9 M9 shapes in the block
   views: VSS pin with 10 shapes on M9, 10 M9 shapes in the block
   views: obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8
   views: 668 pins and 2148 flops in 5 columns, 0 bits without a flop of their own since synthesis
   check_slices: PASS

The timing models were not compared with the flat timing, and no sign-off
item judges them (the pending list's ``views`` row).
