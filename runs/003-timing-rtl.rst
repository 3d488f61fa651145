Run 5: placement after the RTL timing changes
=============================================

Run 4 missed the 1.111 ns clock by 222 ps after placement. Its worst paths
were high-fanout selects that the placer had buffered as long chains, and a
handshake that crossed three units in one cycle (``002-first-placement.rst``).
The RTL was changed so that each of those paths starts from registers near its
loads, and the flow was run again through placement on eight threads, with the
same floorplan, scan and slice scripts.

Changes
-------

.. list-table::
   :header-rows: 1

   * - path in run 4
     - change
   * - line-buffer bank select into neighbour fetch
     - one-hot bank and half flags, one registered copy for each group of
       26 entry bits, each kept apart in synthesis
   * - list builder job select into the engine operands
     - registered copies of the select for each operand group
   * - evaluation array set-up pointer (fanout 575)
     - copies of the pointer, the step tag and the output tag, one for each
       group of 24 to 48 bits; the issue decision reads a pointer of its own
   * - temporal unit to list builder to sequencer, into the ``mv_`` load
       enable
     - the handshake is registered between the units, and the motion beats
       load a cycle after the issue through registered copies of the decision
   * - commit's GPM motion cone
     - the partition lookup is split over two cycles, with the point's terms
       registered in carry-save form
   * - late loads of wide stages (record, job, issue, slice context)
     - clock gates in place of per-bit enables, with ``scan_en`` as their test
       enable

The bench passed all ten runs with the same figures as before (cu8x8 14.73
cycles a CU, affine128 255 cycles, header latency 56 cycles), and the mutant
thresholds held (28 of 30, 16 of 20).

Result
------

.. code-block:: none

   Chip area for top module '\sbm': 32117.122420       (145,384 cells)
   [INFO GPL-1001] Global placement finished at iteration 396
   [INFO RSZ-0038] Inserted 4263 buffers in 1605 nets.
   [INFO RSZ-0094] Found 489 endpoints with setup violations.
       0* | ... | -217.598 |   -32558.5 | ... |  489 | u_temporal/wr_data\[62\]$_DFFE_PP_/D
    final | ... |  -11.599 |   -30241.6 | ... |   32 | u_eval_array/g_entry\[0\].base_q\[94\]$_DFF_P_/D
   4_place slow: setup WNS -11.8 ps, TNS -56.8 ps, hold WNS 9.5 ps
   4_place fast: setup WNS 186.5 ps, TNS 0.0 ps, hold WNS -13.0 ps
   Design area 34238 um^2 55% utilization.
   4_place: 147269 cells, LVT 23.8%, RVT 55.0%, SLVT 21.2%

Setup at SS is within 12 ps of the clock, against about 55 ps allowed before
the clock tree, with 32 endpoints failing by 56.8 ps in all. The worst
endpoints are in the evaluation array's entry base registers behind the set-up
select. Hold at FF misses by 13 ps before the clock tree; hold repair runs
after the tree is built.
