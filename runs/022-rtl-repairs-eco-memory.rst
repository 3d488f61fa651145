Run 22: RTL repairs, clock leaf split, stopped in the cell ECO
==============================================================

Run 22 was started as the release run of release 1.3, on a clean clone of
commit 674d657 with an empty build folder: ``make signoff FLOW_THREADS=14
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from 02:39:40 UTC. It stopped
after 9,415 s in the cell ECO's first window route, which the kernel killed
at 41.3 GB. Release 1.3 is not cut, and release 1.2 stays the signed-off
release.

Against release 1.2 (commit aafff6b) the commit mends six faults at the
ports, adds the spare cells and the two-pass hold ECO of run 21, splits
long clock leaves, and corrects the documents:

- The temporal unit finishes tiled CTU orders (a field that a bank already
  holds is consumed without a second load, and a bank serves a CTU only once
  no later copy of its field is expected), keeps ``col_`` entries that
  arrive after a picture start has transferred but before the core takes it,
  expects no field to the right of CTU column 255, and consumes the late
  fields of an ended picture without using them, whatever their parity.
- The list builder takes the collocated picture from L1 in a P slice whose
  ``collocated_from_l0`` is 0. The reference model had the same fault and
  was mended with it.
- Commit queues up to ten SbTMVP edge beats, so an SbTMVP CU expands at one
  8x8 block a cycle with four lanes.
- The testbench has two new runs, ``temporal`` (five cases, one a fault) and
  ``sbtmvp128`` (the rate and the horizon writes of tall SbTMVP CUs). Each
  case failed on the RTL of release 1.2 and passes on this one.
- The clock tree stage splits every leaf net whose registers span over
  60 um (below).

Clock slew at TT
----------------

Run 21 failed sign-off on clock slew at TT: 65.915 ps at
``u_temporal/st_cur_diff0[15]$_DFF_P_/CLK``, 8 of 19,164 register clock
pins over the specification's 60 ps. Commit b8d514f (run 21's RTL and flow)
was rebuilt to detailed routing and extraction (``6_2_route.odb`` and its
SPEF, 12 flow threads), and the slew of every register clock pin at the
typical corner was read leaf net by leaf net with ``report_check_types
-max_slew`` on that extraction. The same pin read 65.92 ps there, before
any ECO, so neither the spare cells' placement after routing nor the ECO's
window route caused it.

.. list-table:: Worst register clock pin slew at TT by leaf net, rebuild of b8d514f after detailed routing
   :header-rows: 1

   * - leaf net
     - registers
     - worst slew
     - net bounding box, half perimeter
   * - ``clknet_4_15__leaf_u_temporal/stream_clk``
     - 9
     - 65.92 ps
     - 76.3 um
   * - ``clknet_leaf_18_u_linebuf/issue_clk``
     - 12
     - 55.29 ps
     - 88.6 um
   * - ``clknet_4_1__leaf_u_temporal/pipe_clk``
     - 9
     - 41.32 ps
     - 53.7 um
   * - ``clknet_leaf_20_u_linebuf/issue_clk``
     - 12
     - 40.57 ps
     - 90.0 um
   * - ``clknet_4_2__leaf_u_eval_array/g_entry[1].gradient_clk``
     - 21
     - 40.55 ps
     - 27.4 um

The slow leaf is one that the tree builder made below the ``u_temporal``
stream clock gate. Its BUFx24 sits at the tree's tap at (89, 188) um beside
one register, and the other eight lie 35 to 60 um away at y 221 to 232 um;
the buffer's output slew is 10.2 ps and the far registers see 62 to 66 ps,
so the wire sets it. The placement estimates had read every register clock
pin under 40 ps at TT on the same tree. Of the 1,207 leaf nets, the two over
55 ps are leaves whose registers span over 60 um, twice the clustering
diameter; every leaf whose registers span 60 um or less stayed at 41.3 ps or
under.

The clock tree stage now splits each leaf net whose registers span over
60 um: the loads are sorted along the longer side and cut where the longer
part is shortest, and the second part goes to a copy of the leaf buffer on
the same branch net, so both parts keep the tree's depth. On the rebuild's
placement this split ten leaves, among them the two above. In run 22 the
tree had two such leaves:

.. code-block:: none

   eco_clock: clknet_4_5_0_u_temporal\/stream_clk (12 loads over 61.9 um) split with clkbuf_split_0
   eco_clock: clknet_leaf_19_u_linebuf\/issue_clk (12 loads over 78.6 um) split with clkbuf_split_1
   eco_clock: 2 leaf nets over 60 um split in two

After detailed routing of run 22 (``6_2_route.odb`` and its extraction,
read the same way), the worst register clock pin at TT is 46.56 ps
(``clknet_3_7__leaf_u_list_builder/above_clk``, 23 registers within
39.7 um), against 65.92 ps in the rebuild of b8d514f.


Flow
----

.. list-table:: ``build/flow/stage_times.log``
   :header-rows: 1

   * - stage
     - run 22
     - run 21
   * - synthesis
     - 234 s
     - 238 s
   * - floorplan, grid, global placement, placement
     - 467 s
     - 458 s
   * - clock trees (tree and branch stages)
     - 1,089 s
     - 849 s
   * - hold repair on routed estimates, global routing
     - 933 s
     - 555 s
   * - detailed routing
     - 3,057 s, 39,914,380 kB peak
     - 2,658 s, 39,094,808 kB peak
   * - extraction, threshold-voltage ECO
     - 821 s
     - 572 s
   * - cell ECO, first pass
     - stopped after 2,814 s, 41,303,100 kB peak
     - 3,596 s, 32.8 GB peak

Synthesis gives 138,486 instances (19,305 flip-flops) against 137,102
(18,608) for commit b8d514f, counted in ``1_synth.v`` the same way; the
commit unit's queue of edge beats is most of the difference. Placement
read setup +14.6 ps at SS (run 21's RTL: +18.8 ps). After the repair at
global routing, setup read -0.2 ps at SS and hold -23.5 ps at
``u_list_builder/job_model_l0[4]``, whose hold buffer the setup repair had
removed. Global routing had no overflow. Detailed routing left 36,209,
3,778, 2,054, 56, 4, 4 and 0 markers after its seven iterations.

.. code-block:: none

   6_2_route_extracted slow: setup WNS -17.5 ps, TNS -94.8 ps, hold WNS -20.1 ps
   6_2_route_extracted fast: setup WNS 188.0 ps, TNS 0.0 ps, hold WNS -21.8 ps
   6_3_eco slow: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 4.0 ps
   6_3_eco fast: setup WNS 187.4 ps, TNS 0.0 ps, hold WNS -11.8 ps

The cell ECO found 299 hold endpoints under its 5.5 ps margin with the
scan enable free (cap 300), and its edits left hold at +5.5 ps at FF,
+8.7 ps at TT and +11.1 ps at SS in its own timer, with no pin over its
slew limit. Its window route then took 635 nets (run 21: 387):

.. code-block:: none

   [INFO DRT-0195] Start 5th stubborn tiles iteration.
       Completing 70% with 20 violations.
       elapsed time = 00:04:23, memory = 36629.21 (MB).
   Command terminated by signal 9
   eco_route: 1987.02 s, 41303100 kB peak
   Error: eco_insert.tcl, 199 eco_cells: the window route failed (child process exited abnormally)

Nothing else ran on the machine during the window route. Commit 2ca5ae8
caps each pass at 200 endpoints, so that the first pass routes about as
many nets as run 21's did, and the second pass takes what the first left.
The run was resumed from the cell ECO with that commit at 05:29 UTC. Its
first pass lowered the margin to 4.63 ps for 201 endpoints, left hold at
+4.7 ps at FF in its own timer, and routed 420 nets in its window route,
which stood at 33 GB when the session ended before the pass did; the
rest of the run is not known.

What was not done
-----------------

No sign-off ran on run 22, so none of its figures is signed off: setup,
hold, clock slew, power, IR drop, DRC and LVS of the changed block are
not known. The figures above are the flow's own. ``--release``, ``make
views`` and the DRC draws were not run. The bench, coverage and mutant
figures of the commit come from ``make test`` (below), not from a sign-off
run on a netlist.

.. code-block:: none

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_cu8x8_cycles=14.73 bench_header_latency_cycles=56 bench_affine128_cycles=255 bench_sbtmvp128_cycles=255

On commit 01374d0 (``make test``, whose RTL is that of the run),
coverage was 99.69% of lines and 98.88% of branches, 29 of 30 mutants were
caught (one set aside) and 18 of 20 control mutants (one more proved
equivalent). The survivors are those that the verification plan settles.
On commit 1b087ca, before the sbtmvp128 case had its second picture,
mutant 10 (bit 3 of the bottom row in commit's edge queue) had survived;
the second picture catches it. CI (``.ci/run``, clean clone of 674d657, empty HOME,
``CI_THREADS=6``) passed in 8 min 6 s.
