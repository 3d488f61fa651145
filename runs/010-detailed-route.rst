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

``runs/sbm_routed.png`` shows the routed block, written by
``flow/picture.tcl`` with ``STAGE=final``.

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
