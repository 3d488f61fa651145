Run 24: release attempt at the frozen outline, clock slew
=========================================================

Run 24 was started as the release run of release 1.3, on commit c4d869c.
Against release 1.2 (commit aafff6b) the commit mends six faults at the ports (the temporal
unit's tiled CTU orders, its ``col_`` entries while ``CONTROL.enable`` is 0,
the last CTU column of an 8,192-wide picture, late fields of an ended
picture, the P-slice collocated list and the SbTMVP expansion rate), adds
the spare cells and the two-pass hold ECO, splits long clock leaves, caps
each hold ECO pass at 200 endpoints and keeps the outline frozen with the
RTL, 204.066 x 306.180 um. Runs 21 to 23 record how those changes came
about; run 23 built the same RTL and flow in an outline sized again from
the netlist and failed only on its die area.

On a clean clone of c4d869c with an empty build folder (a link to a new
folder under ``/var/cache``), ``make signoff FLOW_THREADS=14
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in one invocation from
15:12 to 19:40 UTC (4 h 28 min). Nothing else ran on the machine until the
GDS was written. Its sign-off passed every group but ``clocks``: seven
register clock pins on one leaf net read up to 65.9 ps of clock slew at TT,
over the specification's 60 ps. Release 1.3 is not cut, and release 1.2
stays the signed-off release.

Flow
----

.. list-table:: ``build/flow/stage_times.log``
   :header-rows: 1

   * - stage
     - run 24
     - run 23
   * - synthesis
     - 289 s
     - 282 s
   * - floorplan, grid, global placement, placement
     - 488 s
     - 468 s
   * - clock trees (tree and branch stages)
     - 1,370 s
     - 1,087 s
   * - hold repair on routed estimates, global routing
     - 849 s
     - 821 s
   * - detailed routing
     - 3,094 s, 39,844,964 kB peak
     - 2,658 s, 39,639,144 kB peak
   * - extraction, threshold-voltage ECO
     - 777 s
     - 634 s
   * - cell ECO, first pass
     - 5,299 s, 32,521,312 kB peak
     - 3,895 s, 34,031,256 kB peak
   * - cell ECO, second pass
     - 1,531 s, 10,176,456 kB peak
     - 3,331 s, 27,867,192 kB peak
   * - final database and GDS
     - 393 s
     - 369 s
   * - all stages
     - 14,090 s
     - 13,546 s

Synthesis wrote run 23's netlist: ``1_synth.v`` differs from run 23's only
in the clone's path in the ``src`` attributes. The floorplan is the frozen
outline at 53.56% starting utilization:

.. code-block:: none

   die 204.066 x 306.180 um, core 201.906 x 304.020 um, utilization 53.56%, aspect 1.5004

Every stage up to global routing gave the figures of the trial at the
frozen outline in run 23's record: setup +17.1 ps at SS after placement,
+4.1 ps setup and +4.1 ps hold at FF after the clock trees, six long leaves
split (the longest 114.8 um), and +6.1 ps setup at SS and -0.9 ps hold at
FF after the repair on routed estimates, with no overflow. The hold repair
after the clock tree ended without ``RSZ-0064``. Detailed routing left
36,546, 3,626, 1,881, 79 and 0 markers after its five iterations.

.. code-block:: none

   6_3_eco_before slow: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 6.2 ps
   6_3_eco_before fast: setup WNS 188.1 ps, TNS 0.0 ps, hold WNS -4.7 ps
   6_3_eco slow: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 7.3 ps
   6_3_eco fast: setup WNS 188.2 ps, TNS 0.0 ps, hold WNS 1.5 ps
   6_4_eco_cells_edited fast: setup WNS 188.2 ps, TNS 0.0 ps, hold WNS 5.5 ps, 5.5 ps with the scan enable free
   6_5_eco_hold_before fast: setup WNS 188.0 ps, TNS 0.0 ps, hold WNS 3.5 ps, 3.5 ps with the scan enable free
   6_5_eco_hold_after fast: setup WNS 187.9 ps, TNS 0.0 ps, hold WNS 4.3 ps, 4.3 ps with the scan enable free
   6_5_eco_hold slow: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 12.0 ps

On extracted parasitics the routed block met setup by 20.2 ps at SS
before any ECO (run 23: -17.5 ps), so the threshold-voltage ECO had no
setup to mend. The first cell ECO pass found 132 hold endpoints under its
5.5 ps margin, fewer than its cap of 200, moved no clock sink (the clock
tree stage had moved 10 to leaf nets) and inserted 121 cells. Its window route took 247 nets;
the first attempt stopped with ``DRT-1231`` at a scan enable pin of an
untouched net, which was then routed again with the touched nets (248),
and that attempt left 3 markers on routed nets, which the third attempt
(251 nets, with the 3 held nets that shared them) routed to none. The
second pass, on its own extraction, found 10 endpoints under the margin,
inserted 5 cells and routed 14 nets to 5 markers and then 16 to none. No
unchanged cell moved in either pass, and the wires written into the block
equal the window route's for every touched net.

Sign-off
--------

The GDS was written at 19:08. The own checks and the recording sign-off
run then ran side by side, with nothing else on the machine but the routed
picture and ``scripts/hold_buffer_classes.tcl`` once the scan shift
simulation had ended:

.. list-table:: ``build/checks/times.log``
   :header-rows: 1

   * - check
     - verdict
     - time
   * - floorplan
     - PASS
     - 42 s
   * - slices
     - PASS
     - 6 s
   * - design report
     - PASS
     - 29 s
   * - clock report
     - PASS
     - 165 s
   * - four-state simulation
     - PASS
     - 46 s
   * - scan shift simulation
     - PASS
     - 881 s
   * - spares
     - PASS
     - 5 s
   * - sign-off, ``--record``
     - FAIL
     - 1,909 s, 13,824,176 kB peak

.. code-block:: none

   FAIL  clocks       14 of 16 items passed, 1642 s
           fail slew/func/TT: 65.871 ps (at most 60), u_temporal/st_cur_diff1[3]$_DFF_P_/CLK; 7 of 19861 pins over
           fail slew/scan/TT: 65.871 ps (at most 60), u_temporal/st_cur_diff1[3]$_DFF_P_/CLK; 7 of 19861 pins over
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL sbm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run 24 against runs 23 and 20
   :header-rows: 1

   * - figure
     - run 24
     - run 23
     - run 20 (release 1.2)
   * - setup, worst at SS
     - +20.20 ps (``u_ctrl/pic_ctu_code_q[0]`` to ``u_linebuf/copy_count_hi_q[1]``)
     - +4.74 ps
     - +12.42 ps
   * - hold, worst at FF
     - +4.34 ps (``u_eval_array/u_tmv_packer/entry_q[12]`` to ``tmv_data_q[12]``)
     - +2.89 ps
     - +0.24 ps
   * - clock slew at TT
     - 65.87 ps (``u_temporal/st_cur_diff1[3]``), 7 of 19,861 pins over 60 ps, FAIL
     - 53.86 ps
     - 55.4 ps
   * - IR drop at TT
     - ``VDD`` 2.64%, ``VSS`` 2.49%
     - 2.80%, 2.53%
     - 2.12%, 2.38%
   * - power at TT, ``workload``
     - 67.55 mW (SRAMs 33.81, clock 15.63, registers 13.17, logic 4.94)
     - 67.45 mW
     - 66.87 mW
   * - cells after synthesis, placed cells
     - 144,970; 152,474
     - 144,970; 151,744
     - 143,586
   * - cell area, wire length
     - 21,704 um2; 1,123,524 um
     - 21,642 um2; 1,121,153 um
     - 1,104,308 um of wire
   * - die area
     - 62,481 um2 (204.066 x 306.18 um)
     - 63,144 um2, FAIL
     - 62,481 um2
   * - DRC (131 windows), LVS, routing, equivalence, gate simulation
     - pass
     - pass
     - pass
   * - bench, coverage, mutants
     - 16 of 16; 99.69% lines, 98.88% branches; 29 of 30 and 18 of 20
     - the same
     - 14 of 14; 99.6%, 98.7%; 29 of 30 and 18 of 20
   * - 128x128 SbTMVP CU (``bench_sbtmvp128_cycles``)
     - 255 (at most 256)
     - 255
     - not measured (287 on its RTL)

The setup and hold figures equal the flow's own final report (setup
+20.2 ps at SS, hold +4.3 ps at FF). The own checks passed: the outline
is the frozen one at 53.56% starting utilization (``report_design``), the
16 chains hold 19,687 scan flops (15 of 1,232 or 1,233 on ``clk``, 1,206 on
``reg_clk``), the 85 spare groups hold 1,275 cells, and the clock report
reads ``clk`` at 375.5 ps mean (336.7 to 429.9) at SS and 239.5 ps (213.2
to 296.7) at FF, ``reg_clk`` at 399.9 and 240.5 ps, and the seven SRAM
clocks 88.5 to 101.8 ps ahead of the registers' mean at SS and 38.0 to
63.4 ps at FF. Of the 4,918 hold buffers, 79 stand directly in front of 79
of the 1,476 SRAM inputs (run 23: none), and
``scripts/hold_buffer_classes.tcl`` counts 339 on paths into SRAM inputs.
``--record`` rewrote ``runs/signoff.csv`` in the run's clone only; the
committed file keeps release 1.2's figures.

Clock slew
~~~~~~~~~~

A timing session at TT on the final netlist and parasitics
(``report`` of each register clock pin's slew, run by hand) put all seven
pins over 60 ps on one net, ``clknet_4_6_0_u_temporal/stream_clk``: 63.8 to
65.9 ps. Its ``BUFx16f`` driver sits at y = 160.9 um and seven of its nine
registers at y = 214.9 to 219.8 um, so the net spans 74 um. The clock tree
stage splits every leaf whose registers span over 60 um, and that rule
found six leaves in this run, but not this one: the net also drives a dummy
load (``clkload207``, an ``INVx2``), and the stage counted any inverter or
buffer on a net as a tree buffer, so the net counted as a branch with one
buffer. It was then neither a leaf to split nor a branch of three or more
buffers whose registers are moved. In run 23 the worst register clock pin
read 53.9 ps.

Commit 06e2b66 counts an inverter or buffer whose output drives nothing as
a dummy load, which is neither a register nor a tree buffer, so such a net
is a leaf, and the tree stage now prints the longest leaf that it leaves.
The same session also read 108.7 and 71.2 ps at the clock pins of two clock
gates on ``clknet_leaf_13_clk``; sign-off's slew limit counts register
clock pins only, so these were not judged, and they are not mended.

Not run
~~~~~~~

Because the sign-off failed, ``signoff run --release``, ``make views``,
``make views-selftest``, ``make views-hashes`` and further DRC draws were
not run on this build. The routed picture is ``sbm_run24_routed.png``,
taken without the GUI (``QT_QPA_PLATFORM=offscreen STAGE=final openroad
-threads 1 -no_init -exit flow/picture.tcl``), so the spare cells are not
highlighted.

Trial of the mended tree stage
------------------------------

Commit 06e2b66 was run from the clock tree stage to global routing on run
24's placement (``make flow-grt FLOW_THREADS=14`` in a clone with a new
build folder into which run 24's stages up to placement and their content
stamps were copied, so that only the tree stage and those after it ran
again):

.. code-block:: none

   eco_clock: clknet_4_6_0_u_temporal\/stream_clk (9 loads over 71.8 um) split with clkbuf_split_0
   eco_clock: clknet_4_5_0_u_temporal\/stream_clk (12 loads over 74.2 um) split with clkbuf_split_1
   eco_clock: clknet_leaf_20_u_linebuf\/issue_clk (12 loads over 101.7 um) split with clkbuf_split_2
   eco_clock: clknet_leaf_18_u_linebuf\/issue_clk (12 loads over 114.8 um) split with clkbuf_split_3
   eco_clock: clknet_leaf_0_u_commit\/store_clk (12 loads over 98.9 um) split with clkbuf_split_4
   eco_clock: 5 leaf nets over 60 um split in two
   eco_clock: longest leaf left clknet_4_7_0_u_temporal\/stream_clk, registers over 59.8 um

Both leaves of the temporal unit's ``stream_clk`` with a dummy load are now
split. The two ``clk_regs`` leaves that run 24 split (64.5 and 62.8 um) are
not among them, because the ten registers that the stage moves from branch
nets went to other leaves once dummy loads no longer hid leaves. Span is a
proxy for the slew, which only a routed and extracted block measures:
the longest leaf left is the one whose registers read up to 52.1 ps at TT in run
24.

.. list-table:: Flow figures at SS (setup) and FF (hold), in ps
   :header-rows: 1

   * - stage
     - trial of 06e2b66
     - run 24
   * - clock trees, setup and hold
     - +1.8 and +4.1
     - +4.1 and +4.1
   * - hold repair on routed estimates, setup and hold
     - -42.0 and +5.2
     - -42.0 and +5.2
   * - global routing after repair, setup and hold
     - +7.5 and +0.5
     - +6.1 and -0.9
   * - global routing overflow
     - 0
     - 0

The mended tree stage leaves placement and global routing as good as run
24's. It was not routed in detail or signed off: a release run has to
start from an empty build folder and takes about 4 h 30 min, which the
session could not hold after run 24's sign-off.

What is still open
------------------

- Release 1.3: the mended flow has to be run again from an empty build
  folder to the GDS and signed off, then ``signoff run --release``,
  ``make views``, its self-test and hashes, and DRC draws.
- Clock gates' clock pins are not judged for slew by sign-off, and two
  read 108.7 and 71.2 ps at TT in this run.
- 79 hold buffers stand directly in front of SRAM inputs (run 23: none),
  where the SRAM clocks lead the registers' mean by as little as 38.0 ps at
  FF.
- The router peaked at 39,844,964 kB, 40.8 GB in decimal units, over the
  40 GB target in those units.
- The other open items of the README stand as they were.
