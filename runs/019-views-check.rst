Run 19: the release block rebuilt, and its timing models checked
=================================================================

Run 19 is ``make signoff`` on a clean clone of commit 093a3eb with an empty
build folder, ``FLOW_THREADS=14`` and ``SIGNOFF_THREADS=8``, started at 22:59
UTC. Commit 093a3eb differs from the release commit 761d550 only in documents,
run records, the pending list and a script that no stage reads, so every flow
stage ran from the same sources as in run 18. The build machine had been
replaced, and run 18's build folder was gone. The views and their new timing
model check were then made from run 19's final database with ``make views``
of the working tree that became the commit of this record.

Flow and sign-off
-----------------

.. list-table:: ``build/flow/stage_times.log``
   :header-rows: 1

   * - stage
     - run 19
     - run 18
   * - synthesis
     - 236 s
     - 252 s
   * - floorplan, grid, global placement, placement
     - 390 s
     - 467 s
   * - clock trees (tree and branch stages)
     - 952 s
     - 1,130 s
   * - hold repair on routed estimates, global routing
     - 650 s
     - 708 s
   * - detailed routing
     - 2,834 s, 39,346,328 kB peak
     - 2,368 s, 38,820,080 kB peak
   * - extraction, threshold-voltage ECO
     - 601 s
     - 708 s
   * - cell ECO
     - 2,107 s, 19,308,564 kB peak
     - 2,150 s, 18,897,748 kB peak
   * - final database and GDS
     - 233 s
     - 273 s
   * - all stages
     - 8,004 s
     - 8,055 s

A CI run of another commit shared the cores during the extraction and ECO
stages, and the views during sign-off. Detailed routing left 35,936, 3,493,
1,773, 64 and 0 markers after its five iterations, as in runs 17 and 18. The
own checks all passed, and the sign-off ended as follows, with the locked
limits present:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 18's: setup +12.417 ps at SS, hold +0.242 ps at FF,
66.868 mW, 149,913 placed cells. The final netlist, DEF and SPEF hash, with
their date lines left out, to ``e19a95ca``, ``9d5adb4a`` and ``c505d48b``
(``md5sum``) for later comparison. Run 18's files could not be hashed again,
since its build folder was lost with the machine.

Timing models against flat timing
---------------------------------

The first check of the models, written as in run 18, failed at every corner:

.. code-block:: none

   slow: worst model minus flat slack by group (ps), tolerance 2.0 ps
     cmd   clock-to-output max   -13.421 at cmd_ready (flat 444.415, model 430.994; 1 ports)
     cmd   clock-to-output min  +182.814 at cmd_ready (flat 496.332, model 679.146; 1 ports)
     sb    clock-to-output min  +218.609 at sb_tvalid (flat 527.872, model 746.481; 667 ports)
     axil  clock-to-output min  +312.049 at axil_rvalid (flat 530.446, model 842.495; 39 ports)
   view timing check FAIL: 4860 port figures over 2.0 ps, 522 errors, corners slow typical fast

The inputs agreed within 0.001 ps. The outputs had two faults of the views.

- ``write_timing_model`` kept the 10 fF ``set_load`` in each clock-to-output
  delay and added the top's load on top, so the late arcs were 7 to 28 ps
  slow. The view now strips ``set_load`` as it strips ``set_driving_cell``.
- The writer gives each output one arc, the late arrival, which a timer also
  takes for hold. Outputs reached by paths of very different length arrive
  up to 306.5 ps earlier on their early path at SS (``axil_rvalid``;
  ``cmd_ready`` comes from the command skid buffer's register and through
  the core reset synchronizer's fan-out tree), so a top would have read hold
  at those ports up to that much too optimistic. The late model's session
  now measures each output's early and late arrival, and
  ``scripts/early_model.py`` writes an early model (``sbm_ss_early.lib`` and
  so on) with each arc moved to the early arrival, for ``read_liberty
  -min``.

The 522 errors were the check's own: unused inputs, which the flat timer
gives a slack of zero and the model no arc, and the reset ports' hold, which
the model leaves out as the constraints except it. The check now counts a
port without a timed path as untimed, and carries the hold exception over.

With those changes the check passed at SS, TT and FF. Inputs agree within
0.001 ps. At the outputs the late models remain optimistic by the delay that
the 10 fF load adds to the wire from the driver to the pin, which an arc of
the model cannot carry: 6.4 ps at ``scan_out[0]``, 4.1 ps at
``axil_rdata[30]`` and 1.3 ps or less at every ``sb_`` output. The check
allows each output that wire delay, measured in flat timing with and without
the loads, and 1 ps more (the integration notes, section Views).

.. code-block:: none

   fast: worst model minus flat slack by group (ps); 1.0 ps allowed at a port, and at an output what the load adds to its wire
     axil  clock-to-output max    +3.698 at axil_rdata[30] (flat 1904.759, model 1908.457, allowed 11.401; 39 ports, most allowed 11.401)
     other clock-to-output max    +6.440 at scan_out[0] (flat 771.009, model 777.449, allowed 16.443; 16 ports, most allowed 16.443)
     other clock-to-output min    -6.934 at scan_out[0] (flat 324.200, model 317.266, allowed 16.443; 16 ports, most allowed 16.443)
   view timing check PASS: 0 port figures over their allowance, 0 errors, corners slow typical fast

The three corners took 2 min 39 s side by side (nine ``sta`` sessions).

The check fails on bad views
----------------------------

``make views-selftest`` wrote two faulty fast models from run 19's database,
side by side, and ran the check at FF on each. It took 7 minutes.

.. list-table::
   :header-rows: 1

   * - faulty model
     - worst differences
     - verdict
   * - written with ``set_driving_cell`` kept on every input, the clock
       ports' included
     - outputs -7.9 ps late and +7.7 ps early (``sb_tvalid``), inputs up to
       -2.5 ps (``cmd_data[15]`` hold)
     - FAIL, 2,020 port figures over their allowance
   * - written with the slow and the fast corner loaded in one session
     - late clock-to-output -219 to -351 ps in every group (``axil_rvalid``
       -351.2 ps); inputs and early arcs unchanged
     - FAIL, 810 port figures over their allowance

The drivers moved this block's arcs by about 7.5 ps at the outputs and by
up to 2.5 ps at the inputs at FF, where the clock port's driver and the data
ports' drivers partly cancel. That is less than the 25 ps that was expected
from the clock driver alone, and still over the allowance at 2,020 port
figures.

What was not run
----------------

The recording and release sign-off runs were not repeated: release 1.1
stays run 18's, of commit 761d550. No DRC draw beyond run 18's was made.
The routed picture, taken again from run 19's final database with
``flow/picture.tcl`` (``STAGE=final``), is byte for byte the committed
``sbm_routed.png`` (``cmp``), so it was left as it is.
