Run 18: the release 1.1 run
===========================

Run 18 is ``make signoff`` on a clean clone of commit 761d550 with an empty
build folder, ``FLOW_THREADS=14``, ``SIGNOFF_THREADS=14`` and
``SIGNOFF_FLAGS="--record --release"``, started at 14:12 UTC on a machine
with 47 GiB of memory and no swap file. Every stage ran once, in one
invocation, from synthesis to the GDS, and the six own checks passed. The
sign-off command then stopped at once without judging anything:

.. code-block:: none

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` 1.6d does not take ``--record`` and ``--release`` together. The
sign-off was therefore run twice on the same build folder, side by side:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8``, which found every
stage up to date by its content stamps, ran the own checks again and the
recording sign-off, and ``signoff run signoff/sbm.toml --release -j 6
--out build/signoff/release`` with the locked limits present. No stage of
the flow ran again, so the block that both judged is the one of the first
invocation.

.. list-table:: Verdicts
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``, ``--record``
     - ``SIGNOFF PASS sbm: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``; floorplan, slices, design report,
       clock report, four-state and scan shift simulations PASS
   * - ``signoff run --release``
     - ``SIGNOFF PASS sbm: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``

Stage times and memory
----------------------

.. list-table:: ``build/flow/stage_times.log`` (run 17 beside it)
   :header-rows: 1

   * - stage
     - run 18
     - run 17
   * - synthesis
     - 252 s
     - 247 s
   * - floorplan, grid, global placement, placement
     - 467 s
     - 521 s
   * - clock trees (tree and branch stages)
     - 1,130 s
     - 1,255 s
   * - hold repair on routed estimates, global routing
     - 708 s
     - 881 s
   * - detailed routing
     - 2,368 s, 38,820,080 kB peak
     - 2,729 s, 38,837,092 kB peak
   * - extraction, threshold-voltage ECO
     - 708 s
     - 734 s
   * - cell ECO
     - 2,150 s, 18,897,748 kB peak
     - 2,357 s, 18,819,788 kB peak
   * - final database and GDS
     - 273 s
     - 279 s
   * - all stages
     - 8,055 s (2 h 14 min)
     - about 2 h 30 min
   * - sign-off beside the own checks (recording run)
     - 1,864 s
     - 1,786 s

The whole first invocation took 8,806 s. Run 18 had the four DRC draws
below and, from 17:06, the second sign-off run and ``make views`` beside it,
so its times are not a clean benchmark.

Figures beside run 17
---------------------

Detailed routing left 35,936, 3,493, 1,773, 64 and 0 markers after its five
iterations, as in run 17. The final netlist, DEF and SPEF of run 18 are equal
to run 17's with their date lines left out (``md5sum``). The GDS files differ
in their header dates. The sign-off figures equal run 17's, and the
``--record`` run left ``runs/signoff.csv`` unchanged:

.. code-block:: none

   figures: bench_cu8x8_cycles=14.73 bench_header_latency_cycles=56 bench_affine128_cycles=255
   synth_cells=1.4359e+05 die_area_um2=62481 core_area_um2=61383 cell_area_um2=21128
   wire_length_um=1.1043e+06 power_mw=66.868 period_ns=1.111 setup_slack_ns=0.012417
   hold_slack_ns=0.000242 timed_endpoints=99229 exceptions=7 excepted_endpoints=8 max_delays_ns=3.333

The clock report counts 5,512 hold buffers and none in front of the 1,476
SRAM inputs, as in run 17. The routed picture ``sbm_routed.png`` was not
taken again, since the layout is the one it shows.

Hand-off views
--------------

``make views FLOW_THREADS=2`` wrote every view from run 18's final database
in 982 s: GDS, DEF, LEF, both netlists, SPEF and Liberty at SS, TT and FF
(each in its own session) and the SDC of both modes. The supply pins lie on
M9 alone (9 ``VDD`` and 10 ``VSS`` shapes), and the slice check passed on the
handed-off DEF. The timing models were not compared with flat timing.

DRC over more of the die
------------------------

Sign-off's ``drc`` runs the deck on 131 of the die's 651 windows of 10 um.
Four further draws, ``signoff run signoff/sbm.toml --only drc --seed N -j 2``
with N = 1 to 4, each with its own ``--out``, ran side by side on run 17's
final block, whose DEF, netlist and parasitics run 18 reproduced exactly
(above), while run 18 was still placing. The GDS they read was run 17's.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - windows new to the draws before it
     - markers in the rules that the command does not judge
   * - sign-off default (run 17)
     - PASS
     - 131
     - 37,110
   * - seed 1
     - PASS
     - 97
     - 38,228
   * - seed 2
     - PASS
     - 61
     - 39,048
   * - seed 3
     - PASS
     - 50
     - 38,873
   * - seed 4
     - PASS
     - 34
     - 40,219

The five draws cover 373 distinct windows of the 651
(``scripts/drc_windows.py``, which finds each clip's window from the median
centre of its layers). Run 18's own sign-off draw passed as well. The other
278 windows were not checked by the deck.

What is still open
------------------

- The ``--record`` and ``--release`` sign-off runs were two runs on the
  build, as the command requires, not the single command that was started.
- The timing models are not compared with flat timing by any check.
- Hold at FF is met by 0.24 ps at ``cmd_data[2]``.
