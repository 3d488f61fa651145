Run 25: release 1.3
===================

Run 25 is the release run of release 1.3, commit 803dd1d. Against release
1.2 (commit aafff6b) the commit mends six faults at the ports (the temporal
unit's tiled CTU orders, its ``col_`` entries while ``CONTROL.enable`` is 0,
the last CTU column of an 8,192-wide picture, late fields of an ended
picture, the P-slice collocated list and the SbTMVP expansion rate), adds
the spare cells and the two-pass hold ECO, splits long clock leaves, caps
each hold ECO pass at 200 endpoints and keeps the outline frozen with the
RTL, 204.066 x 306.180 um. Against run 24's commit c4d869c only the clock
tree stage's leaf rule (commit 06e2b66: a leaf net with a dummy load is
still a leaf) and documents changed. Runs 21 to 24 record how those changes
came about.

On a clean clone of 803dd1d with an empty build folder (a link to a new
folder under ``/var/cache``), ``make signoff FLOW_THREADS=14
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in one invocation from
21:16:40 to 01:23:13 UTC (4 h 06 min 33 s). Nothing else ran on the machine
until the GDS was written at 00:50:26, apart from a one-minute timing
session at TT on the threshold-voltage ECO's database (below). Every own
check passed, and the recording sign-off run ended ``SIGNOFF PASS sbm``.

Flow
----

.. list-table:: ``build/flow/stage_times.log``
   :header-rows: 1

   * - stage
     - run 25
     - run 24
   * - synthesis
     - 305 s
     - 289 s
   * - floorplan, grid, global placement, placement
     - 472 s
     - 488 s
   * - clock trees (tree and branch stages)
     - 1,302 s
     - 1,370 s
   * - hold repair on routed estimates, global routing
     - 842 s
     - 849 s
   * - detailed routing
     - 3,094 s, 39,300,940 kB peak
     - 3,094 s, 39,844,964 kB peak
   * - extraction, threshold-voltage ECO
     - 758 s
     - 777 s
   * - cell ECO, first pass
     - 4,306 s, 33,216,972 kB peak
     - 5,299 s, 32,521,312 kB peak
   * - cell ECO, second pass
     - 1,293 s, 10,167,532 kB peak
     - 1,531 s, 10,176,456 kB peak
   * - final database and GDS
     - 388 s
     - 393 s
   * - all stages
     - 12,759 s
     - 14,090 s

Every stage up to placement gave run 24's figures (setup +17.1 ps at SS
after placement). The clock tree stage then split five leaves, both
``stream_clk`` leaves of the temporal unit with a dummy load among them, and
printed the longest leaf that it left:

.. code-block:: none

   eco_clock: 10 registers moved from branch nets to leaf nets
   eco_clock: clknet_4_6_0_u_temporal\/stream_clk (9 loads over 71.8 um) split with clkbuf_split_0
   eco_clock: clknet_4_5_0_u_temporal\/stream_clk (12 loads over 74.2 um) split with clkbuf_split_1
   eco_clock: clknet_leaf_20_u_linebuf\/issue_clk (12 loads over 101.7 um) split with clkbuf_split_2
   eco_clock: clknet_leaf_18_u_linebuf\/issue_clk (12 loads over 114.8 um) split with clkbuf_split_3
   eco_clock: clknet_leaf_0_u_commit\/store_clk (12 loads over 98.9 um) split with clkbuf_split_4
   eco_clock: 5 leaf nets over 60 um split in two
   eco_clock: longest leaf left clknet_4_7_0_u_temporal\/stream_clk, registers over 59.8 um

These are the figures of the trial of the same stage on run 24's placement
(run 24's record), and so are the clock tree and global routing figures:
setup +1.8 ps at SS and hold +4.1 ps at FF after the trees, setup +7.5 ps
at SS and hold +0.5 ps at FF after the repair on routed estimates and global
routing, with no overflow on M2 to M7. The hold repair after the clock tree
ended without ``RSZ-0064``. Detailed routing left 36,522, 3,875, 1,949, 49,
4 and 0 markers after six iterations.

.. code-block:: none

   6_2_route_extracted slow: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 6.6 ps
   6_2_route_extracted fast: setup WNS 184.6 ps, TNS 0.0 ps, hold WNS -9.5 ps
   6_3_eco slow: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 6.7 ps
   6_3_eco fast: setup WNS 186.3 ps, TNS 0.0 ps, hold WNS 2.0 ps
   6_4_eco_cells_edited fast: setup WNS 187.5 ps, TNS 0.0 ps, hold WNS 5.5 ps, 5.5 ps with the scan enable free
   6_4_eco_cells_after fast: setup WNS 187.6 ps, TNS 0.0 ps, hold WNS 1.4 ps, 1.4 ps with the scan enable free
   6_5_eco_hold_before fast: setup WNS 186.5 ps, TNS 0.0 ps, hold WNS 2.7 ps, 2.7 ps with the scan enable free
   6_5_eco_hold_after fast: setup WNS 186.5 ps, TNS 0.0 ps, hold WNS 3.9 ps, 3.9 ps with the scan enable free
   6_5_eco_hold slow: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 9.1 ps

On extracted parasitics the routed block met setup by 7.2 ps at SS before
any ECO (run 24: +20.2 ps on its tree). The threshold-voltage ECO kept 39
swaps (18 slew pins, 28 hold endpoints under 2 ps), and no setup endpoint
was under its 3 ps margin. The first cell ECO pass found 147 hold endpoints
under its 5.5 ps margin, fewer than its cap of 200, moved no clock sink and
inserted 138 cells. Its window route of 278 nets left 5 markers, and the
second attempt, with the 5 held nets that shared them (283 nets), left none;
no attempt stopped with ``DRT-1231`` this time. The second pass, on its own
extraction, found 7 endpoints under the margin, inserted 5 cells and routed
12 nets to no marker at once. In both passes every unchanged cell kept its
place, and the wires written into the block equal the window route's for
every touched net. The reset pins' hold in scan mode read +7.9 ps at
``u_reg_reset/stage1_q`` in the flow's report.

Clock slew was read while the cell ECO ran: a timing session at TT on
``6_3_eco.odb`` with the routed parasitics (``report`` of each ``CLK``
pin's slew, run by hand, 59 s on one thread) put the worst register clock
pin at 53.6 ps, on ``clknet_4_7_0_u_temporal/stream_clk``, the longest leaf
that the tree stage left. The same session read 123.8 and 74.3 ps at the
clock pins of the clock gates ``u_linebuf/u_issue_gate/u_icg`` and
``u_ctrl/u_slice_gate/u_icg``. Both hang on ``clknet_leaf_13_clk``, whose
``BUFx16f`` at (85.4, 135.8) um also drives the SRAM branch's buffer at
y = 304.8 um and a delay buffer, so the net runs about 170 um north and
50 um west. Sign-off judges register clock pins only, so these were not
judged; they are listed as open.

Sign-off
--------

.. list-table:: ``build/checks/times.log``
   :header-rows: 1

   * - check
     - verdict
     - time
   * - floorplan
     - PASS
     - 46 s
   * - slices
     - PASS
     - 7 s
   * - design report
     - PASS
     - 31 s
   * - clock report
     - PASS
     - 161 s
   * - four-state simulation
     - PASS
     - 40 s
   * - scan shift simulation
     - PASS
     - 894 s
   * - spares
     - PASS
     - 5 s
   * - sign-off, ``--record``
     - PASS
     - 1,966 s, 13,823,284 kB peak

.. code-block:: none

   PASS  clocks       16 of 16 items passed, 1713 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make views`` started at 01:18, beside the last five minutes of the
recording sign-off run, once the own checks had ended.

.. list-table:: Sign-off figures of run 25 against runs 24 and 20
   :header-rows: 1

   * - figure
     - run 25 (release 1.3)
     - run 24
     - run 20 (release 1.2)
   * - setup, worst at SS
     - +7.21 ps (``u_eval_array/g_setup_select[1].select_q`` to
       ``u_eval_array/g_entry[0].base_q[127]``)
     - +20.20 ps
     - +12.42 ps
   * - hold, worst at FF
     - +3.78 ps (``col_tdata[77]`` to ``u_temporal/skid_entry[0][77]``)
     - +4.34 ps
     - +0.24 ps
   * - hold at TT and SS
     - +8.52 ps and +9.13 ps
     - +9.37 ps and +12.04 ps
     - +4.5 ps and +8.0 ps
   * - clock slew at TT
     - 53.60 ps (``u_temporal/st_cur_diff0[6]``), 0 of 19,861 pins over
       60 ps
     - 65.87 ps, 7 pins over, FAIL
     - 55.4 ps
   * - port skew at SS, ``clk`` and ``reg_clk``
     - 31.7 ps (at most 55.6) and 4.4 ps (at most 111.1)
     - 30.7 and 5.6 ps
     - not compared
   * - IR drop at TT
     - ``VDD`` 2.63%, ``VSS`` 2.50%
     - 2.64%, 2.49%
     - 2.12%, 2.38%
   * - power at TT, ``workload``
     - 67.52 mW (SRAMs 33.81, clock 15.61, registers 13.17, logic 4.94;
       leakage 1.37)
     - 67.55 mW
     - 66.87 mW
   * - cells after synthesis, placed cells
     - 144,970; 152,449
     - 144,970; 152,474
     - 143,586
   * - cell area, wire length
     - 21,702 um2; 1,122,221 um
     - 21,704 um2; 1,123,524 um
     - 21,128 um2; 1,104,308 um
   * - die area
     - 62,481 um2 (204.066 x 306.18 um)
     - 62,481 um2
     - 62,481 um2
   * - DRC (131 windows), LVS, routing, equivalence, gate simulation
     - pass (37,388 markers in the 17 rules that the command does not
       judge)
     - pass
     - pass
   * - bench, coverage, mutants
     - 16 of 16; 99.69% lines (2,556 of 2,564), 98.88% branches (1,586 of
       1,604); 29 of 30 and 18 of 20
     - the same
     - 14 of 14; 99.6%, 98.7%; 29 of 30 and 18 of 20
   * - 128x128 SbTMVP CU (``bench_sbtmvp128_cycles``)
     - 255 (at most 256)
     - 255
     - not measured (287 on its RTL)

The flow's own final report read setup +7.2 ps at SS, as sign-off, and
hold +3.9 ps at FF, 0.1 ps more than sign-off's +3.78 ps. The own checks passed: the outline is the frozen one at 53.56%
starting utilization and 58.38% after routing (``report_design``), SLVT
18.58% of 152,449 logic cells, the 16 chains hold 19,687 scan flops (15 of
1,232 or 1,233 on ``clk``, 1,206 on ``reg_clk``) and shift through all 16 in
the simulation, the 85 spare groups hold 1,275 cells and pass 8 rules, and
the slice check holds 2,148 flops and 668 pins. The clock report reads
``clk`` at 374.0 ps mean (334.6 to 433.8) at SS and 238.8 ps (212.1 to
300.4) at FF, ``reg_clk`` at 399.8 and 240.4 ps, and the seven SRAM clocks
88.8 to 100.4 ps ahead of the registers' mean at SS and 39.8 to 62.3 ps at
FF. Of the 4,894 hold buffers, 79 stand directly in front of 79 of the
1,476 SRAM inputs, as in run 24.

``--record`` rewrote ``runs/signoff.csv`` with the 17 figures of this run;
the file is committed from the run's clone.

``scripts/hold_buffer_classes.tcl`` on the final database (239 s, four
threads, beside the release sign-off run) sorts the 4,894 hold buffers by
the paths that they serve: 1,591 on functional ``clk`` to ``clk`` paths,
1,572 on scan shift paths, 1,012 on paths from input ports (413 from
``mv_data``, 370 from ``col_tdata``), 339 on paths into SRAM inputs, 59 on
``reg_clk`` to ``clk`` paths, 317 serving several classes and 4 on no hold
path. ``clk`` spreads 99.2 ps at SS and 88.3 ps at FF over its 18,639
registers (release 1.2: 74.5 and 65.9 ps).

Release sign-off
----------------

``signoff run signoff/sbm.toml --release -j 6 --out build/signoff/release``
ran on the same build, with the locked limits present, from 01:23 to 01:59
UTC (2,176 s, 13,823,072 kB peak), beside ``make views`` and two DRC draws:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1805 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 100 figures of its ``report.json`` equals the recording
run's, apart from the bench's RTL simulation time (3.52 s against 2.65 s).

Views
-----

``make -j 2 views VIEW_CHECK_JOBS=4`` wrote every view and passed its three
checks in 2,309 s, from the end of the own checks on, beside the recording
and release sign-off runs:

.. code-block:: none

   abstract check PASS: 5 of 5 rules pass (10.1 s)
   view timing check PASS: 0 port figures over their allowance, 0 errors, corners slow typical fast
   mode constraint check PASS: 0 figures differ by over 0.001 ps, 0 errors, modes func scan, corners slow typical fast

The integration notes, section Views, give the figures of these reports. In
short:

- Timing models against flat timing at SS, TT and FF: inputs within
  0.001 ps; outputs within their allowance, worst +10.01 and -10.53 ps at
  ``axil_rdata[2]`` at FF (allowed 21.7 ps there, the load's delay on a long
  port wire), +7.02 and -7.43 ps at ``scan_out[0]`` (allowed 17.2 ps). In
  run 20 the largest were at ``scan_out[0]``, +6.44 and -6.93 ps.
- Abstract against DEF and GDS: outline 204.066 x 306.18 um equal to the
  die, 1,272 pins with 1,289 shapes equal, 9 ``VDD`` and 10 ``VSS`` straps
  equal, M1 to M8 obstructed over the whole die and no M9 obstruction, one
  top cell ``sbm`` with the outline as its box and 1,272 labels inside
  their pins.
- Each mode's constraints of each corner against the flow's: no difference
  at any of the 1,270 ports, 61,051 register inputs or two clocks, and the
  same disabled arcs (128,112 report lines in the functional mode at SS,
  7,841 in the scan mode). Worst slacks at the register inputs: +7.210 ps
  setup at SS and +3.776 ps hold at FF, sign-off's figures.

``make views-hashes`` (``build/views/hashes.tsv``), SHA-256 as written and
without the writers' dates:

.. list-table::
   :header-rows: 1

   * - file
     - as written
     - without the writer's dates
   * - ``sbm.v``
     - ``a66d6965bbe97eb0be81d65a53343248ff7f18df5cc5ed8fe998ba38d1137592``
     - the same
   * - ``sbm.def``
     - ``1f4d5c75e1a5ac79be79e8c2e2d7de8dc70e66277e27fe02dc36b13107c5cff7``
     - the same
   * - ``sbm_ss.spef``
     - ``294ea9c524234362830bdc457822a7fdb7edbe141b09f52718bfabf10634757c``
     - ``27b43657dc4167da30b1db187a87cd508500f88f2efc3c7499f570d483a0a0dc``
   * - ``sbm_tt.spef``
     - ``d27f6fa46edae8be1f97a285978424184b55a05d6533c0b8c522fe25d0fa95e5``
     - ``27b43657dc4167da30b1db187a87cd508500f88f2efc3c7499f570d483a0a0dc``
   * - ``sbm_ff.spef``
     - ``37b31274622ffc209b4b5d991de6677ba516030572a37fa35c274368e3ce4622``
     - ``27b43657dc4167da30b1db187a87cd508500f88f2efc3c7499f570d483a0a0dc``
   * - ``sbm.gds``
     - ``51ba166a67210a54f2b3b2ccd7265eb2f7c379aaef5a8043e993b8aae8d08967``
     - ``971014463998ca9d26f5db2c85c57b4d453e513581f4395e538f470b8f5a0776``
   * - ``sbm.lef``
     - ``8981b5f2b259dfba9d21ef5c559bb061447839c3c94ff0642ac99409f32a5dba``
     - the same
   * - ``sbm_spares.tsv``
     - ``04630a7681f2710baef281556bf62af23f5114bc77f001f7c47364608d2f642e``
     - the same

The abstract is byte for byte release 1.2's (run 20's ``sbm.lef`` has the
same SHA-256), so a top floorplanned with release 1.2's macro sees the same
outline, pins, straps and obstructions. The three SPEF files carry the same
parasitics, because the kit's extraction rules have one process corner. The
routed picture is ``sbm_run25_routed.png``, taken without the GUI
(``QT_QPA_PLATFORM=offscreen STAGE=final openroad -threads 1 -no_init -exit
flow/picture.tcl``), so the spare cells are not highlighted.

``make views-selftest VIEW_CHECK_JOBS=4`` on the release views passed in
1,061 s: every faulty copy failed its check.

.. list-table::
   :header-rows: 1

   * - faulty input
     - check
     - result
   * - ``clk`` moved by one M4 track (0.048 um)
     - abstract
     - FAIL in ``pins`` and ``gds``
   * - ``axil_araddr[0]`` deleted
     - abstract
     - FAIL in ``pins`` and ``gds``
   * - M4 obstruction open from y = 153.072 to 153.12 um
     - abstract
     - FAIL in ``obstruction``
   * - ``scan_in[0]`` moved from M7 to M9
     - abstract
     - FAIL in ``pins``, ``supply`` and ``gds``
   * - ``SIZE`` one 0.054 um site wider
     - abstract
     - FAIL in ``outline`` and ``gds``
   * - fast model written with the input drivers kept
     - timing model
     - FAIL, 2,038 port figures over their allowance
   * - fast model written with SS and FF loaded together
     - timing model
     - FAIL, 810 port figures over their allowance
   * - FF scan-mode file without ``set_case_analysis``
     - mode constraints
     - FAIL, 30 lines of disabled arcs on one side only, no slack moved
   * - FF scan-mode file without ``set_timing_derate``
     - mode constraints
     - FAIL, 122,910 figures differ
   * - FF scan-mode file with ``scan_in[0]``'s maximum input delay 1 ps larger
     - mode constraints
     - FAIL, 2 figures differ by -1.000 ps

DRC over more of the die
------------------------

Sign-off's ``drc`` runs the deck on 131 of the die's 651 windows of 10 um,
drawn by a seed. Four further draws, ``signoff run signoff/sbm.toml --only
drc --seed N -j 2`` for N = 5 to 8, each with its own ``--out``, read the
release GDS: seeds 5 and 6 beside the release sign-off run and ``make
views``, seeds 7 and 8 beside ``make views-selftest``.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - time
     - windows new to the draws before it
     - markers in the rules that the command does not judge
   * - sign-off default (``--record`` and ``--release`` runs)
     - PASS, PASS
     - 1,243 s, 1,805 s
     - 131
     - 37,388
   * - seed 5
     - PASS
     - 1,974 s
     - 100
     - 38,104
   * - seed 6
     - PASS
     - 1,981 s
     - 47
     - 37,143
   * - seed 7
     - PASS
     - 1,792 s
     - 59
     - 39,748
   * - seed 8
     - PASS
     - 1,793 s
     - 34
     - 37,795

Every draw passed. Together they cover 371 distinct windows of the 651
(``scripts/drc_windows.py`` over the sign-off draw and seeds 5 to 8), and
the other 280 windows were not checked by the deck. Release 1.2's ten draws
covered 443 windows of its own GDS; seeds 9 to 12 were not drawn on this
one, for want of time in the session.

What is still open
------------------

- No sign-off item judges the hand-off views (the ``tool:`` row of
  ``signoff/pending``, tried again for this release with ``signoff``
  1.6d). ``make views`` checks them itself, as above.
- The late timing models are optimistic at outputs by what the 10 fF load
  adds to the port wire, up to 10.0 ps at ``axil_rdata[2]``, whose wire from
  its driver is long, and 7.0 ps at ``scan_out[0]``.
- Clock gates' clock pins are not judged for slew by sign-off; two read
  123.8 and 74.3 ps at TT before the cell ECO, on one long net of the
  ``clk`` tree that also feeds the SRAM branch.
- 79 hold buffers stand directly in front of SRAM inputs, where the SRAM
  clocks lead the registers' mean by as little as 39.8 ps at FF, and
  ``clk`` spreads 99.2 ps at SS over its registers (release 1.2: 74.5 ps).
- Setup at SS is met by 7.2 ps and hold at FF by 3.78 ps.
- The router peaked at 39,300,940 kB, 40.2 GB in decimal units, over the
  40 GB target in those units.
- DRC: the five draws cover 371 of the die's 651 windows; the other 280
  were not checked.
- The other open items of the README stand as they were.
