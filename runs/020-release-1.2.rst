Run 20: release 1.2
===================

Run 20 is the release run of release 1.2, commit aafff6b. Against release
1.1 (commit 761d550) the commit changes the hand-off views and their checks,
the checks of the surviving mutants (``make survivors``), the tool checks
of CI and documents. The constraints of each mode are now written once for
each corner, and ``make views`` holds the timing models to flat timing, the
abstract to the DEF and GDS and each mode's constraints to the flow's own.
RTL, constraints and every flow stage up to the GDS are those of runs 17 to
19.

On a clean clone of aafff6b with an empty build folder (a link to a new
folder under ``/var/cache``), ``make signoff FLOW_THREADS=14
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in one invocation from 04:13
to 07:04 UTC (2 h 50 min 48 s, peak 39,310,884 kB). ``signoff run
signoff/sbm.toml --release`` then ran on the same build with the locked
limits present, followed by ``make views``, ``make views-selftest`` and
``make views-hashes``. Nothing else routed while the release routed. A CI
run of the same commit (``.ci/run`` with ``CI_THREADS=6``) shared the cores
during the cell ECO and passed in 668 s (``make ci-flow`` 668 s, the test
command 373 s), and eight further DRC draws ran beside the release sign-off
run.

Flow
----

.. list-table:: ``build/flow/stage_times.log``
   :header-rows: 1

   * - stage
     - run 20
     - run 19
   * - synthesis
     - 317 s
     - 236 s
   * - floorplan, grid, global placement, placement
     - 448 s
     - 390 s
   * - clock trees (tree and branch stages)
     - 1,140 s
     - 952 s
   * - hold repair on routed estimates, global routing
     - 708 s
     - 650 s
   * - detailed routing
     - 2,545 s, 39,310,884 kB peak
     - 2,834 s, 39,346,328 kB peak
   * - extraction, threshold-voltage ECO
     - 622 s
     - 601 s
   * - cell ECO
     - 2,430 s, 19,028,400 kB peak
     - 2,107 s, 19,308,564 kB peak
   * - final database and GDS
     - 267 s
     - 233 s
   * - all stages
     - 8,478 s
     - 8,004 s

Detailed routing left 35,936, 3,493, 1,773, 64 and 0 markers after its five
iterations, as in runs 17 to 19. The block is run 19's, file for file:

.. list-table:: ``make views-hashes`` (``build/views/hashes.tsv``), SHA-256
   :header-rows: 1

   * - file
     - as written
     - without the writer's dates
     - run 19
   * - ``sbm.v``
     - ``26a64e3855a197918ecdd4f91b4f09dee4f938c0a3b5d19871f18b170def0ef2``
     - the same
     - equal as written
   * - ``sbm.def``
     - ``59ae1c2bde1cbf94f4b5ac97fd9921f88024d638c1bae4b89f715dbe5622db1c``
     - the same
     - equal as written
   * - ``sbm_ss.spef``
     - ``6344ea3afab519124e9ecde3448a91b80f56fa49f80fbc4a1120421375083e65``
     - ``766ff9841cfd56cb8ce55d6bd1ccf3a7bd8805dda8382f1a8fe781052a492eb4``
     - equal without dates
   * - ``sbm_tt.spef``
     - ``c9caa0aa375795dc5de377751b8d72552ef2cf9f94639935e3680edf2e350fb6``
     - ``766ff9841cfd56cb8ce55d6bd1ccf3a7bd8805dda8382f1a8fe781052a492eb4``
     - equal without dates
   * - ``sbm_ff.spef``
     - ``7f1e72f444695189d51a88f5033ae3e8037b9576473907a5fdafdf10601a8e16``
     - ``766ff9841cfd56cb8ce55d6bd1ccf3a7bd8805dda8382f1a8fe781052a492eb4``
     - equal without dates
   * - ``sbm.gds``
     - ``16451dae451e1e26f2b0f1fba4406931d303bb93a5bca8602784e4cc2a2750f2``
     - ``682e49d2a86310325cdd103ff50773c3fe9a272bcdf5de96e6305a1f9adc976a``
     - equal without dates
   * - ``sbm.lef``
     - ``8981b5f2b259dfba9d21ef5c559bb061447839c3c94ff0642ac99409f32a5dba``
     - the same
     - equal as written

The run 19 column compares run 19's final netlist, DEF, SPEF and GDS
(``build/flow``) and the views written from them, hashed the same way on
this machine, where run 19's build folder was still present. The three
SPEF files carry the same parasitics, because the kit's extraction rules
have one process corner. ``sbm.v`` is also byte for byte the flow's
``final.v``. Run 19 recorded MD5 sums of its netlist, DEF and SPEF without
date lines; SHA-256 is used from this release on.

The SPEF and GDS writers stamp the time of writing, so those files are
compared without their dates (``scripts/release_hashes.py``: the SPEF's
``*DATE`` line left out, the dates of the GDS's 255 library and cell records
set to zero). The netlist and DEF carry no date and are equal as written.
The routed picture, taken from run 20's final database with
``flow/picture.tcl`` (``STAGE=final``), is byte for byte the committed
``sbm_routed.png``.

Sign-off
--------

The own checks all passed on the final database, and their logs equal run
19's line for line apart from run times:

.. list-table:: ``build/checks/times.log``
   :header-rows: 1

   * - check
     - verdict
     - time
   * - floorplan
     - PASS
     - 33 s
   * - slices
     - PASS
     - 6 s
   * - design report
     - PASS
     - 22 s
   * - clock report
     - PASS
     - 126 s
   * - four-state simulation
     - PASS
     - 32 s
   * - scan shift simulation
     - PASS
     - 902 s
   * - sign-off, ``--record``
     - PASS
     - 1,736 s, 13,648,804 kB peak

.. code-block:: none

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/sbm.toml --release -j 6`` on the same build, with the
locked limits present, ran from 07:07 to 07:39 UTC beside the DRC draws
below:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1602 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At 07:35, with the release run and eight draws side by side, the free
memory fell to 1.6 GB, and a watchdog stopped the newest draw (seed 12) to
keep the release run safe. Seed 12 was drawn again after the release run.

Every sign-off figure equals run 19's (97 figures of ``report.json``
compared), apart from the bench's RTL simulation time (0.94 s, run 19
0.872 s): setup +12.417 ps at SS, hold +0.242 ps at FF, 66.868 mW, 143,586
cells after synthesis, 1,104,308 um of wire. The ``--record`` run wrote
``runs/signoff.csv`` again with the same 16 figures, so the file is
unchanged.

Views
-----

``make views`` on the release build wrote every view and passed its three
checks in 1,148 s (``make -j 4``, beside seven DRC draws):

.. code-block:: none

   view timing check PASS: 0 port figures over their allowance, 0 errors, corners slow typical fast
   abstract check PASS: 5 of 5 rules pass (10.6 s)
   mode constraint check PASS: 0 figures differ by over 0.001 ps, 0 errors, modes func scan, corners slow typical fast

The three reports are run 19's, line for line (the mode check's also in its
counts of disabled arcs; the abstract check's apart from its run time), so
the figures in the integration notes, section Views, hold for the release.
In short:

- Timing models against flat timing at SS, TT and FF: inputs within
  0.001 ps; outputs within their allowance, worst +5.48 and -4.99 ps at
  ``scan_out[0]`` at SS and +6.44 and -6.93 ps at FF (allowed 16.4 ps),
  4.12 ps at ``axil_rdata[30]`` at SS.
- Abstract against DEF and GDS: outline 204.066 x 306.18 um equal to the
  die, 1,272 pins with 1,289 shapes equal, 9 ``VDD`` and 10 ``VSS`` straps
  equal, M1 to M8 obstructed over the whole die and no M9 obstruction, one
  top cell ``sbm`` with the outline as its box and 1,272 labels inside
  their pins.
- Each mode's constraints of each corner against the flow's: no difference
  at any of the 1,270 ports, 58,450 register inputs or two clocks, and the
  same disabled arcs (116,702 report lines in the functional mode at SS,
  705 in the scan mode). Worst slacks at the register inputs: +12.417 ps
  setup at SS and +0.242 ps hold at FF, sign-off's figures.

``make views-selftest`` on the release views passed in 829 s: every faulty
copy failed its check.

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
     - FAIL, 2,020 port figures over their allowance
   * - fast model written with SS and FF loaded together
     - timing model
     - FAIL, 810 port figures over their allowance
   * - FF scan-mode file without ``set_case_analysis``
     - mode constraints
     - FAIL, 30 lines of disabled arcs on one side only, no slack moved
   * - FF scan-mode file without ``set_timing_derate``
     - mode constraints
     - FAIL, 118,728 figures differ
   * - FF scan-mode file with ``scan_in[0]``'s maximum input delay 1 ps larger
     - mode constraints
     - FAIL, 2 figures differ by -1.000 ps

DRC over more of the die
------------------------

Sign-off's ``drc`` runs the deck on 131 of the die's 651 windows of 10 um,
drawn by a seed. Eight further draws, ``signoff run signoff/sbm.toml --only
drc --seed N -j 1`` for N = 5 to 12, each with its own ``--out``, read the
release GDS after detailed routing had ended. Seeds 5 to 11 ran beside the
release sign-off run and ``make views``.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - time
     - windows new to the draws before it
     - markers in the rules that the command does not judge
   * - sign-off default (``--record`` and ``--release`` runs)
     - PASS, PASS
     - 1,200 s, 1,602 s
     - 131
     - 37,110
   * - seed 5
     - PASS
     - 3,288 s
     - 99
     - 37,199
   * - seed 6
     - PASS
     - 3,275 s
     - 47
     - 36,067
   * - seed 7
     - PASS
     - 3,304 s
     - 57
     - 39,167
   * - seed 8
     - PASS
     - 3,288 s
     - 34
     - 37,554
   * - seed 9
     - PASS
     - 3,311 s
     - 32
     - 38,581
   * - seed 10
     - PASS
     - 3,315 s
     - 24
     - 39,112
   * - seed 11
     - PASS
     - 3,301 s
     - 12
     - 37,727
   * - seed 12
     - PASS
     - 496 s (``-j 8``, after the release run)
     - 7
     - 36,757

Every draw passed. Together they cover 443 distinct windows of the 651
(``scripts/drc_windows.py`` over the release run's draw and seeds 5 to 12),
and the other 208 windows were not checked by the deck. Seed 12 was first
stopped by the watchdog after 56 of its windows, as said above, and was
drawn again whole with ``-j 8`` once the release run had ended. Run 18's draws of seeds 1 to 4 read
run 17's GDS, whose clips were lost with that machine, so they are not in
the union.

What is still open
------------------

- No sign-off item judges the hand-off views, since ``signoff`` 1.6d judges
  a block's Liberty and LEF only at a top that uses it (the ``tool:`` row
  of ``signoff/pending``, tried again for this release). ``make views``
  checks them itself, as above. No check judges the timing models under
  other loads and slews than the check's, or the GDS's drawn geometry
  against the DEF beyond the pins and the outline.
- The late timing models are optimistic at outputs by what the 10 fF load
  adds to the port wire, up to 6.4 ps at ``scan_out[0]``.
- The mode constraint check compares worst slacks at every port, register
  input and clock and the disabled arcs, not every path. A constraint
  fault that moves none of these figures would pass it.
- Hold at FF is met by 0.24 ps at the ``cmd_data[2]`` input path. The hold
  repair after the clock tree stops at -29.9 ps at FF (``RSZ-0064``,
  ``5_cts.log``, equal to run 19's), and the repair on routed estimates then
  meets its margin.
- The router peaked at 37.5 GiB, which is 40.3 GB in decimal units and so
  0.3 GB over the 40 GB target in those units (run 19 the same, run 17
  39.8 GB). Why the router's workers hold 15 GB more on the routed flow's
  global route than on one without a clock tree is still not known.
- ``LANES`` of 5 and 6, which the specification allows, stop elaboration.
- DRC: the ten draws of the release GDS passed and cover 443 of the die's
  651 windows of 10 um; the other 208 were not checked.
- Of the three surviving mutants only the ``sbm_mv_compress`` one is proved
  equivalent. The premises of the other two are asserted over the ten bench
  runs only.
