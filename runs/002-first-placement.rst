Run 2 and 3: first placement at 900 MHz
=======================================

The RTL after the first bench fixes (148,421 cells after synthesis) was taken
through the floorplan, the power grid, scan swap and stitching, the bit-slice
placement and global placement (``flow/place.tcl``), on four threads.

.. code-block:: none

   check_floorplan: starting utilization 53.02%, 4 flops left without scan
   check_floorplan: outline 205.254 x 307.800 um, aspect 1.4996
   [INFO GPL-1001] Global placement finished at iteration 394
   [INFO RSZ-0038] Inserted 4841 buffers in 1555 nets.
   [INFO RSZ-0094] Found 3802 endpoints with setup violations.
       0* | ... | -787.511 | -72553.1 | ... | 3802 | u_fetch/nb_cp1_q\[107\]$_SDFF_PN0_/D
    final | ... | -238.157 | -39139.6 | ... | 1591 | u_fetch/select_source_q\[4\]$_DFF_P_/D
   4_place slow: setup WNS -243.1 ps, TNS -76186.6 ps, hold WNS 9.6 ps
   4_place fast: setup WNS 152.1 ps, TNS 0.0 ps, hold WNS -13.1 ps
   4_place: 149951 cells, LVT 23.0%, RVT 54.8%, SLVT 22.3%

Cause
-----

After ``repair_design`` the worst paths were not logic but wire. A select or
enable register with a fanout of several hundred was buffered as a serial
chain of 20 to 30 buffers of about 33 ps each. The worst groups were:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - line-buffer bank select into neighbour fetch's output registers
     - -788
   * - commit's GPM motion cone (16 levels) into its store register
     - -505
   * - list builder job select into the engine operand registers
     - -447
   * - temporal unit to list builder to sequencer, into the ``mv_`` beat
       load enable (fanout 256)
     - -396
   * - evaluation array set-up pointer (fanout 575)
     - -350
   * - ``sb_tready`` into the output register's data select
     - -111

``repair_timing``, bounded to 100 iterations on the worst fifth of the failing
endpoints, took the block to -243 ps. Hold at the fast corner is -13 ps before
the clock tree and was not repaired in this stage.

Fix
---

Run 4 gave each constant input a tie cell of its own by location (one tie
cell had driven 218 pins with an 862 ps slew) and legalized before the checks.

.. code-block:: none

   4_place slow: setup WNS -221.8 ps, TNS -47.2 ns, hold WNS 9.6 ps
   4_place fast: setup WNS 143.5 ps, hold WNS -13.2 ps
   4_place: 150330 cells, LVT 23.1%, RVT 54.6%, SLVT 22.3%
   check_floorplan: PASS, 22285 checks
   check_slices: PASS

The remaining misses need the RTL: the selects are to be replicated, one copy
for each group of loads, the cross-unit handshake into the sequencer
registered, and the GPM cone split. That change had passed the bench but had
not been measured in placement when this record was written, so it is not in
the repository yet.

Synthesis merged 44 equal bits of the output and skid registers, so those
bits share a flop with another bit. The slice check accepts bits that were
already shared at the floorplan.

Not checked in this run: the clock tree, routing, and parasitics from
extraction.
