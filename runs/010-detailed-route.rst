Run 10: detailed routing, final database and GDS
================================================

The globally routed database of run 10 (``runs/009-hold-on-routed-estimates.rst``)
was filled (196,392 decap and filler cells of each threshold voltage) and
routed in detail on M2 to M7 by ``flow/detail_route.tcl`` on 10 threads,
with the stage's cap of five iterations. The router needed fewer than that:

.. code-block:: none

   [INFO DRT-0267] cpu time = 02:04:45, elapsed time = 00:12:35, memory = 3633.41 (MB), peak = 3770.00 (MB)   (pin access)
   [INFO DRT-0199]   Number of violations = 38688.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      0    331      0     47      0      6      0      3
   EOL                  0      0   2064      0    457      0    111      0      4      0      5      0
   Recheck             20      0   7075      0   4362      0    847      0     92      0      5      0
   Short                0      1   2666     88    788     21    155      2     36      1     22      0
   eolKeepOut           0      0  14004      0   1618      0    436      0     18      0     18      0
   [INFO DRT-0267] cpu time = 07:18:39, elapsed time = 00:47:15, memory = 44859.61 (MB), peak = 47765.05 (MB)
   [INFO DRT-0199]   Number of violations = 4816.
   [INFO DRT-0267] cpu time = 10:07:57, elapsed time = 01:05:55, memory = 45908.19 (MB), peak = 47765.05 (MB)
   [INFO DRT-0199]   Number of violations = 3083.
   [INFO DRT-0267] cpu time = 05:51:03, elapsed time = 00:38:23, memory = 43359.76 (MB), peak = 47765.05 (MB)
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0267] cpu time = 02:48:28, elapsed time = 00:18:53, memory = 43107.80 (MB), peak = 47765.05 (MB)
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0267] cpu time = 00:22:26, elapsed time = 00:03:57, memory = 43107.80 (MB), peak = 47765.05 (MB)
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 26:29:53, elapsed time = 02:55:19, memory = 43108.33 (MB), peak = 47765.05 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The route ended with no router marker and no antenna violation after 2 h 55
min. The first iteration left 11% fewer markers than run 8's (38,688
against 43,482), most of them still M2 end-of-line keep-outs. The router's
memory stayed between 43 and 48 GB, above this machine's 47 GB, so the run
used up to 9 GB of swap (two swap files of 24 GB, added by hand outside the
repository).

Final database
--------------

``flow/finish.tcl`` wrote the database, DEF, netlist and SPEF (OpenRCX with
the platform's rules, 156,221 nets) and reported on the extracted
parasitics; ``flow/gds.sh`` streamed the GDS (the SRAM cells stay empty,
since the kit has no GDS for them).

.. code-block:: none

   final slow: setup WNS -40.8 ps, TNS -273.4 ps, hold WNS 0.8 ps
   final fast: setup WNS 177.3 ps, TNS 0.0 ps, hold WNS -12.9 ps
   Design area 35781 um^2 58% utilization.
   final: 358555 cells, LVT 27.4%, RVT 54.5%, SLVT 18.1%   (fill included)
   Clock clk        264.26 setup skew
   Clock reg_clk     66.25 setup skew

Setup came out 43 ps worse than on routed estimates (+1.9 ps). The worst
paths start at ``u_eval_array/g_setup_select[19].select_q``, a register
whose clock arrives at 411.6 ps, 85 ps after its endpoints'
(``g_entry[*].gradient_q``), and which drives 27 loads through an inverter
with a 283 ps slew. Hold at FF misses by 12.9 ps. Both are left for a
scripted ECO on the routed block (setup and hold repair on extracted
parasitics, then the router's incremental pass), not yet run.

A picture of the routed block was written by
``flow/picture.tcl`` with ``STAGE=final``; run 11's picture has since replaced it in ``runs/sbm_routed.png``.

Own checks on the final database
--------------------------------

Run by ``make signoff`` beside the sign-off run:

.. code-block:: none

   check_floorplan: outline 204.768 x 307.260 um, aspect 1.5005
   check_floorplan: chain lengths 1199 1200 1200 1199 1200 1200 1200 1199 1200 1200 1200 1199 1200 1200 1200 1206
   check_floorplan: 19202 scan flops, 19202 in chains
   check_floorplan: PASS, 22804 checks
   check_slices: 2148 sliced flops checked in 5 columns, 22 bits without a flop of their own since synthesis
   check_slices: PASS
   report_design: 154990 logic cells: LVT 29491 (19.0%), RVT 94164 (60.8%), SLVT 31335 (20.2%), other 0; 203565 physical-only cells not counted
   report_design: PASS SLVT share 20.22% of logic cells (limit 35%)
   report_design: utilization 57.55%, counting logic cells (buffers, clock tree and hold cells included) and macros over the core, without taps, end caps, fillers or decaps
   report_design: PASS outline aspect 1.5005 (target 1.5 within 1%)
   report_design: PASS slice rows: 814 rows available for 334 needed, 480 spare
   four-state: 12 control outputs checked in 11 cycles of reset and 300 after, 0 failed
   FOUR STATE PASS

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran every check of
``signoff/sbm.toml`` (both modes, SS, TT and FF) on this final database
beside the own checks, in 1 h 40 min; it also wrote ``runs/signoff.csv``.
Its summary lines:

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 79 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  size         2 of 2 items passed, 139 s
   PASS  structure    7 of 7 items passed, 180 s
   FAIL  placement    4 of 5 items passed, 186 s
   PASS  bench        14 of 14 items passed, 194 s
   FAIL  grid         7 of 8 items passed, 248 s
   FAIL  equiv        6 of 7 items passed, 581 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  crossings    7 of 7 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 630 s
   FAIL  macros       15 of 16 items passed, 899 s
   FAIL  gatesim      20 of 21 items passed, 964 s
   FAIL  lvs          7 of 8 items passed, 1378 s
   FAIL  power        4 of 5 items passed, 1660 s
   OPEN  electrical   7 of 13 items passed, 1873 s
   FAIL  parasitics   3 of 4 items passed, 1877 s
   OPEN  slack        30 of 36 items passed, 1889 s
   FAIL  corners      11 of 12 items passed, 1894 s
   FAIL  ir           2 of 3 items passed, 2541 s
   FAIL  drc          3 of 4 items passed, 2717 s
   FAIL  exceptions   3 of 4 items passed, 4348 s
   FAIL  constrained  19 of 20 items passed, 4352 s
   OPEN  clocks       14 of 16 items passed, 4352 s
   FAIL  sdc          21 of 22 items passed, 4358 s
   OPEN  rtl          4 of 6 items passed, 4416 s
   FAIL  routing      6 of 7 items passed, 5951 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sbm (not signed off): 9 passed; failed: gatesim, equiv, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open:

Every FAIL above has one failing item, "nothing fails under the pending
row": the check itself passed on the routed block, and its row, written
before routing, was taken out of ``signoff/pending`` after this run. What
stays open:

- ``slack``: setup -40.8 ps at SS in func (26 endpoints, TNS -0.273 ns);
  hold -12.9 ps at FF (26 endpoints) and -7.1 ps at TT (3) in func; in scan
  mode the reset synchronizers' first stages miss hold from ``rst_n`` and
  ``reg_rst_n`` by up to 48.4 ps at SS, since the flow repairs hold with the
  functional constraints only.
- ``electrical``: slew over the 0.32 ns limit at 336 pins at SS, 52 at TT
  and 90 at FF.
- ``clocks``: clock slew of 64.0 ps at TT (limit 60 ps) at 6 of 19,206
  clock pins.
- ``rtl``: 2,994 registers and 46 SRAM inputs not proved equal (see
  ``runs/009-hold-on-routed-estimates.rst``), all outputs proved.

Figures from the run's report: power 65.1 mW on the bench workload (SRAMs
33.8 mW, clock 13.2 mW, leakage 1.4 mW at TT), IR drop 2.65% (18.5 mV) on
VDD, wire length 1,014,566 um with 1,563,569 vias, 0 router violations, 0
DRC violations on the windows drawn (40,133 markers in rules that the
command does not judge), clock skew 79.1 ps, 100,267 timed endpoints.

The own checks in the same target: floorplan, slices, design report,
four-state and scan shift simulations PASS (16 chains, 4,380 shift cycles);
``scripts/report_clock.tcl`` FAILS 2 of its 14 SRAM-lead checks
(``u_colbank0`` 92.7 ps ahead of the registers at SS, band 40 to 80 ps;
``u_colbank1`` 31.5 ps at FF, at least 36 ps), with 12,841 hold buffers,
none at an SRAM input.

The hand-off views were written by ``make views`` from this database: GDS,
LEF, netlist, SPEF and Liberty at SS, TT and FF (each corner in a session of
its own) and SDC, in ``build/views``. They were not judged by the sign-off
run (no ``[[rebuilt]]`` entry) and are not committed.
