Run 21: spare cells and hold at FF
===================================

Run 21 was meant as the release run of release 1.3. It adds spare cell
groups for metal-only changes and fixes the causes of release 1.2's thin
hold margin at FF (+0.24 ps). It is not a release run: its first
uninterrupted start failed in the cell ECO, and the run was completed from
that stage with a fix. Release 1.3 is therefore not cut, and release 1.2
(commit aafff6b, run 20) stays the signed-off release.

Starts
------

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - end
   * - 09:59
     - ca6ea6b
     - stopped in global placement to correct a comment on the remaining
       reference offset (4262be6)
   * - 10:28
     - 4262be6
     - stopped in global placement, when a trial of the new cell ECO on
       run 20's block ended with ``eco_insert: the block has unrouted
       nets`` (fixed in 671d36b, see below)
   * - 11:01
     - 671d36b
     - failed after 5,927 s in the cell ECO's first window route:
       ``[ERROR ODB-0362] Attempt to destroy dont_touch instance
       spare_15_23_aoi21_0``
   * - 12:50
     - b1be0cb
     - ``make signoff`` in the same clone and build folder, which redid the
       cell ECO and every later stage

The third start ran synthesis to the threshold-voltage ECO from a clean
clone with an empty build folder under ``/var/cache``, with
``FLOW_THREADS=14 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record``. Its stage
results up to ``6_3_eco.odb`` are the ones that the completed run used.

Synthesis
---------

The synthesized netlist is release 1.2's. Synthesis writes the checkout's
folder into every source attribute, so the hashes are compared without it
(``make synth-hash``, ``scripts/release_hashes.py --root``):

.. code-block:: none

   run 20  /work/b20  sha256 1a2e84e5...  without the folder 122b61344ef1bdc93f6005c177ee70541d905a4d5440099c760989a6c24e2c8e
   run 21  /work/b21  sha256 c8751204...  without the folder 122b61344ef1bdc93f6005c177ee70541d905a4d5440099c760989a6c24e2c8e

CI on commit 671d36b (``.ci/run``, empty ``HOME``, ``CI_THREADS=6``)
passed in 502 s and gave the same netlist without the folder.

Spare cells
-----------

``flow/spares.tcl`` places 85 groups after global placement, 62 on the
25 um grid and 23 at the centres of the grid squares over the list
builder, the register file and the neighbour fetch (specification,
Floorplan, Spare cells). The groups hold 1,105 spare cells and 170 tie
cells, 169.8 um2 or 0.28% of the core area, against 137,012 cells in the
synthesized netlist (0.81%, 0.93% with the tie cells).

At global route the block with spares had no overflow (25.78% of the
capacity used, release 1.2 25.76%) and 1,370,238 um of wire against
1,368,335 um (run 20). The early sign-off on the global placement passed,
including ``constrained``, so the tied clock pin of each spare clock gate
leaves no endpoint unconstrained.

The spare check (``scripts/check_spares.tcl``) passed on the global-route
database and on the final database (see Sign-off below). Its self-test
(``make spares-selftest``) on run 21's global placement:

.. code-block:: none

   PASS  the check passes on build/flow/4_1_global.odb
   check_spares: FAIL on 2 of 8 rules: masters, groups
   PASS  the check fails on group_removed, on the rule groups
   check_spares: FAIL on 1 of 8 rules: outputs
   PASS  the check fails on output_loaded, on the rule outputs
   check_spares: FAIL on 2 of 8 rules: groups, keep-outs
   PASS  the check fails on slice_intrusion, on the rule keep-outs

The window route of the cell ECO cuts a copy of the block down to the
touched nets' surroundings and destroys every other cell, which the
database refuses for a dont_touch cell (ODB-0362 above). The copy's marks
are now cleared in that session only (b1be0cb).

Hold at FF: causes
------------------

``scripts/hold_table.tcl`` timed release 1.2's block (run 20) at three
points, each mode in a session of its own, and ``scripts/hold_table.py``
joined them: the cell ECO's timing before its window route (the ECO's
placed database with the routed stage's SPEF, read as the ECO read it),
the flow's timing of the final block, and sign-off's (its database and
``FF.spef``, Liberty at FF alone). The ten worst endpoints in functional
mode (the scan mode's list is the same):

.. list-table:: Hold at FF, run 20, ps
   :header-rows: 1

   * - endpoint
     - start
     - ECO
     - flow
     - sign-off
   * - ``u_cmd_skid/spare_q[2]/D``
     - ``cmd_data[2]``
     - 3.64
     - 0.62
     - 0.24
   * - ``u_mv_skid/spare_q[79]/D``
     - ``mv_data[79]``
     - 3.54
     - 3.55
     - 3.18
   * - ``u_cmd_skid/spare_q[0]/D``
     - ``cmd_data[0]``
     - 3.56
     - 3.56
     - 3.18
   * - ``u_mv_skid/spare_q[91]/D``
     - ``mv_data[91]``
     - 3.58
     - 3.59
     - 3.22
   * - ``u_commit/store_data_q[226]/SI``
     - ``writer_record_hi_q[249]``
     - 3.53
     - 3.53
     - 3.53
   * - ``u_fetch/y_above_hi_q[5]/SI``
     - ``y_below_hi_q[5]``
     - 3.54
     - 3.54
     - 3.54
   * - ``u_linebuf/issue_record_hi_q[154]/D``
     - ``buffer_record_hi_q[154]``
     - 3.55
     - 3.54
     - 3.54
   * - ``g_entry[1].base_q[102]/SI``
     - ``g_entry[0].base_q[102]``
     - 3.56
     - 3.56
     - 3.56
   * - ``u_linebuf/issue_record_hi_q[145]/D``
     - ``buffer_record_hi_q[145]``
     - 3.60
     - 3.59
     - 3.59
   * - ``u_eval_array/s1_row_q[0]/SI``
     - ``seq_index_q[4]``
     - 3.60
     - 3.60
     - 3.60

Of the 21 endpoints in the three lists, two steps differ by more than
1 ps, and every difference has one of three causes:

- ECO to flow, ``cmd_data[2]``, -3.02 ps in arrival. The port net's
  capacitance fell from 4.02 fF to 2.32 fF, because its coupling to a
  neighbouring net (2.32 fF in ``6_2_route.spef``) was gone in
  ``final.spef``: the window route had moved that neighbour, the net of
  ``cmd_data[3]``, which got a hold buffer. The ECO cannot see a change to
  a net that it does not touch. Every other endpoint moved by 0.03 ps or
  less.
- Flow to sign-off, every input port path, -0.37 ps in arrival and none in
  required time. The port budgets count from the register nearest the mean
  clock arrival (``at_mean_arrival``), chosen when the constraints are
  read. The flow read them before any parasitics, and chose
  ``u_tmv_packer/tmv_data_q[11]``; sign-off reads them after its SPEF and
  chose ``g_lane[0].u_lane/g_component[3].rounded_q[7]``, clocked 0.37 ps
  earlier at FF. Register paths agree within 0.01 ps.
- The cap of 60 endpoints. 140 endpoints were under 5 ps before the ECO
  (``6_4_eco_cells.log``), so the ECO lowered its margin to the 61st's
  3.5 ps.

Sign-off's scan mode also showed a cause that the flow's report hid: the
reset pins' hold in scan mode was +4.7 ps at FF (``reg_rst_n`` to
``u_reg_reset/stage1_q``), where the flow reported +18.7 ps. The flow took
the first path group (``clk``) of its report instead of the worst of both.

The drop from global route to detailed routing was measured too
(``SESSION=grt`` on ``6_1_global_route.odb`` against ``6_2_route.spef``):
over the 1,511 endpoints under 12 ps at global route, routed hold was
0.64 ps better on average, but the 160 endpoints under 5 ps after routing
had dropped by 4.44 ps (median, 10th to 90th percentile 2.38 to 7.67 ps,
most 12.95 ps). Such a spread cannot be covered by a margin before routing
without thousands of hold buffers, so the repair goes after extraction.

Hold at FF: fixes
-----------------

- The routed stages read their parasitics before their constraints
  (``load_stage`` with a SPEF), so the reference register is chosen on
  extracted parasitics. On run 20's final block this moved the flow's
  input port paths from 0.37 ps to 0.18 ps better than sign-off's. What
  remains is the choice at every corner loaded against sign-off's at FF
  alone.
- The cell ECO takes every endpoint under 5.5 ps (at most 300), and runs a
  second pass (``6_5_eco_hold``) on its own extraction, which repairs what
  the window route's neighbour moves took. The 0.5 ps over sign-off's
  target covers the 0.18 ps above and the ECO's own estimates (0.03 ps).
- The scan-mode reset hold is the worst of both path groups
  (``scan_reset_worst``).
- Nets whose wires the resizer dropped while leaving their pins as they
  were are routed again. A trial of the new ECO on run 20's block
  (176 endpoints, 164 cells, 331 nets) routed to 0 markers in its second
  window route, then stopped with ``u_commit/_00597_`` unrouted: the hold
  repair had edited that net and restored its pins, so the ECO's pin
  comparison missed it (671d36b).

The repair before routing keeps its 5 ps margin. The RSZ-0064 warning of
the clock tree stage was looked at on run 21's ``5_cts.odb``: the 40 worst
endpoints left under zero at FF are all scan inputs (SI), such as
``u_temporal/col_ready_q`` at -24.2 ps, fed from
``u_list_builder/u_extrap_vector/s2_carry[92]`` through three hold buffers,
with +900 ps of setup. Launch and capture sit on different branches (the
extraction unit's gated clock and the ``clk_regs`` tree). The next stage
repairs them on global-route estimates (``6_0_hold fast: hold WNS
5.2 ps``), so the warning leaves no miss behind, and its cause inside the
resizer was not found.

Flow
----

.. list-table:: ``build/flow/stage_times.log``
   :header-rows: 1

   * - stage
     - run 21
     - run 20
   * - synthesis
     - 238 s
     - 317 s
   * - floorplan, grid, global placement, placement
     - 458 s
     - 448 s
   * - clock trees (tree and branch stages)
     - 849 s
     - 1,140 s
   * - hold repair on routed estimates, global routing
     - 555 s
     - 708 s
   * - detailed routing
     - 2,658 s, 39,094,808 kB peak
     - 2,545 s, 39,310,884 kB peak
   * - extraction, threshold-voltage ECO
     - 572 s
     - 622 s
   * - cell ECO, first pass (the second start's 599 s failed)
     - 3,596 s, 32,848,968 kB peak
     - 2,430 s, 19,028,400 kB peak
   * - cell ECO, second pass
     - 1,005 s, 9,985,624 kB peak
     - none
   * - final database and GDS
     - 285 s
     - 267 s

Detailed routing left 35,129, 3,472, 1,877, 68, 2, 1, 1 and 0 markers
after eight iterations (run 20: five). The router's peak, 39,094,808 kB
(37.3 GiB, 40.0 GB), is 0.2 GB under run 20's.

The first ECO pass took 194 endpoints under 5.5 ps and inserted 196 hold
buffers (run 20: 55). Its window route of 387 nets (78,839 um2 of windows)
left 10 markers with held nets in the first attempt (1,544 s at 14
threads, 32 GB) and none in the second, after those 10 nets were routed
again. Its extraction read +5.3 ps at FF, and the second pass took the 3
endpoints under 5.5 ps, inserted 3 buffers, routed 6 nets to no marker and
read +5.5 ps. Every untouched net's wires were unchanged after each pass
(``scripts/compare_wires.py``). The first pass's route is what makes the
ECO 19 minutes longer than run 20's, and its memory 13.8 GB larger.

Sign-off
--------

All seven own checks passed on the final database, the spare check among
them:

.. code-block:: none

   check_spares: PASS on 8 rules
   check_spares: 85 groups, 1275 cells, 169.8 um2 of spare cells, 0.28% of the core area of 61383.5 um2

The sign-off run (``--record``, 1,405 s) failed on one item pair:

.. code-block:: none

   FAIL  clocks       14 of 16 items passed, 1207 s
           fail slew/func/TT: 65.915 ps (at most 60), u_temporal/st_cur_diff0[15]$_DFF_P_/CLK; 8 of 19164 pins over
           fail slew/scan/TT: 65.915 ps (at most 60), u_temporal/st_cur_diff0[15]$_DFF_P_/CLK; 8 of 19164 pins over
   SIGNOFF FAIL sbm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold and setup met the release's targets in both modes:

.. list-table:: Sign-off slack, ps
   :header-rows: 1

   * - corner
     - hold, run 21
     - hold, run 20
     - setup, run 21
   * - FF
     - +5.37
     - +0.24
     - +147.6
   * - TT
     - +6.62
     - +4.5
     - +106.3
   * - SS
     - +5.69
     - +8.0
     - +10.9

The scan mode has the same hold figures, and setup of at least +3,465 ps.
Power is 67.24 mW (run 20: 66.87 mW).

What was not done
-----------------

The clock slew miss at TT (8 register clock pins of one ``u_temporal``
leaf, run 20: 55.4 ps worst) was found at the end of the session, and its
cause, whether the spare flops on that leaf or the ECO's buffers beside
its wire, was not looked at. ``signoff run --release``, ``make views``,
``make views-selftest``, ``make views-hashes``, the hold table of run 21
(``make hold-table``), the hold buffer classes of run 21 and the DRC draws
of seeds 5 to 12 were not run, and ``runs/signoff.csv`` was not renewed
from this run, whose ``--record`` run did not pass.

``runs/sbm_spares_detail.png`` shows a 40 by 30 um detail of run 21's
final block (x 70 to 110 um, y 150 to 180 um) with the spare cells
highlighted (``flow/picture.tcl``, ``STAGE=final``, ``AREA``). In a picture
of the whole block the groups are too small to see, so the committed
``sbm_routed.png`` is still run 20's.
