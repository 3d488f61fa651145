Run 11: clock layers, SRAM feeds and the timing ECO
===================================================

Run 10 left setup 40.8 ps short at SS on extracted parasitics, hold 12.9 ps
short at FF, 336 pins over the slew limit, the reset synchronizers 48 ps
short of hold in scan mode, and two SRAM clocks outside the 40 to 80 ps lead
(``runs/010-detailed-route.rst``). Run 11 took the RTL of commit 080da47
(live bits of the horizon base and the CTU positions) through the flow of
commit f4d182d, from an empty build folder, with ``FLOW_THREADS=8`` and 10
router threads. The timing ECO (commit 9c6585c) was tried first on run 10's
routed block.

Clock nets on M4 to M7
----------------------

The clock tree is estimated on M5 (19 ohm/um) but was routed on M2 to M7 in
run 10, where the worst setup path started at a select register clocked 85
ps late. Global and detailed routing now keep clock nets on M4 to M7 (commit
c21cd87), and global routing repairs slew with a 10% margin and setup with a
15 ps margin, since run 10 lost both between routed estimates and
extraction.

SRAM feeds by measured lead
---------------------------

The first try of run 11 showed why two SRAMs had missed the lead band: the
branch to an SRAM runs from a tree net up to 200 um away, and that wire adds
60 to 140 ps that the tree's own arrivals do not show. Three rounds of moving
the feed by the error oscillated and ended 30.3 to 106.3 ps ahead. Each SRAM
now tries eight feeds, ranked by a wire delay fitted to its previous trial,
and keeps the feed with the measured lead nearest 60 ps; SRAMs pushed off by
a feed that another SRAM shares are then refined alone (commit f4d182d).

.. code-block:: none

   cts: trial 0, u_horizon/u_horizon/u_ram from clkbuf_2_2_1_clk_regs (264.2 ps, 114 um): clock at 331.6 ps, 55.0 ps ahead
   cts: trial 1, u_linebuf/g_bank\[1\].u_linebuf_bank/u_ram from clkbuf_0_clk_regs (170.1 ps, 121 um): clock at 241.2 ps, 145.4 ps ahead
   cts: refine u_linebuf/g_bank\[0\].u_linebuf_bank/u_ram from clkbuf_2_1_1_clk_regs: clock at 326.6 ps, 60.0 ps ahead
   cts: u_horizon/u_horizon/u_ram clock at 319.1 ps, 67.5 ps ahead of the registers
   cts: u_linebuf/g_bank\[0\].u_linebuf_bank/u_ram clock at 326.6 ps, 60.0 ps ahead of the registers
   cts: u_linebuf/g_bank\[1\].u_linebuf_bank/u_ram clock at 328.4 ps, 58.2 ps ahead of the registers
   cts: u_linebuf/g_bank\[2\].u_linebuf_bank/u_ram clock at 326.1 ps, 60.5 ps ahead of the registers
   cts: u_linebuf/g_bank\[3\].u_linebuf_bank/u_ram clock at 325.9 ps, 60.7 ps ahead of the registers
   cts: u_temporal/u_colbank0/u_ram clock at 333.8 ps, 52.8 ps ahead of the registers
   cts: u_temporal/u_colbank1/u_ram clock at 324.7 ps, 61.8 ps ahead of the registers

All seven SRAMs came within 52.8 to 67.5 ps of the registers' mean at SS on
placement estimates, against 30.3 to 106.3 ps before. The search costs
about 15 minutes of the clock tree stage on this machine.

Through global routing
----------------------

.. list-table:: Run 11 against run 10, SS setup and FF hold on the stage's estimates
   :header-rows: 1

   * - stage
     - run 10
     - run 11
   * - placement
     - -26.6 ps, -13.1 ps
     - +21.5 ps, -13.1 ps
   * - clock trees
     - +3.9 ps (FF hold +4.2 ps), 8,349 hold buffers
     - +10.2 ps, +3.4 ps, 10,066 hold buffers
   * - hold on routed estimates
     - hold -27.8 to -11.3 ps, 4,492 buffers
     - hold -12.5 to -0.1 ps, 1,504 buffers
   * - global routing
     - +1.9 ps, -19.5 ps, no overflow
     - +13.3 ps, -12.5 ps, no overflow (M2 41.3%, M3 40.4%)
   * - cells after global routing
     - 162,163
     - 160,884

Global routing repaired 219 slew violations with 370 buffers and 476 setup
endpoints. Hold at FF fell from -6.6 to -12.5 ps in that repair, which the
ECO takes up after routing.

Detailed routing
----------------

The router (10 threads, five iterations) finished in 2 h 44 min, against 2 h
55 min for run 10, and left 4 markers, all M3 spacing between a signal wire
and a supply strap:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 38268.    (first iteration)
   [INFO DRT-0199]   Number of violations = 4551.
   [INFO DRT-0199]   Number of violations = 2709.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0267] cpu time = 24:17:37, elapsed time = 02:44:04, memory = 41405.38 (MB), peak = 46044.44 (MB)
   [INFO ANT-0002] Found 0 net violations.

On parasitics extracted by ``flow/extract.tcl`` (OpenRCX, the platform's
rules) the routed block misses setup by 18.6 ps at SS and hold by 4.1 ps at
FF, against 40.8 and 12.9 ps for run 10:

.. code-block:: none

   6_2_route_extracted slow: setup WNS -18.6 ps, TNS -346.6 ps, hold WNS 5.1 ps
   6_2_route_extracted fast: setup WNS 157.1 ps, TNS 0.0 ps, hold WNS -4.1 ps

The worst paths still start at a set-up select register,
``u_eval_array/g_setup_select[18].select_q``, whose clock arrives at 414.9
ps against 337.2 ps at the endpoints, and whose inverted output drives 26
loads with a 151 ps slew. Routing the clock on M4 to M7 halved the setup
miss, but this late leaf remains; the ECO resizes its drivers, and the tree
placement of these select registers is a question for the next run.

``runs/sbm_routed.png`` shows the routed block, written by
``flow/picture.tcl`` with ``STAGE=6_2_route`` (it replaces run 10's
picture).

The own clock report on the same parasitics shows the SRAM leads grown
after routing: the registers' mean came to 368.4 ps at SS, 18 ps earlier
than on placement estimates, while the SRAM branches kept their arrival.

.. code-block:: none

   report_clock: clk slow: insertion delay min 320.6, mean 368.4, max 399.4 ps, skew 78.8 ps over 17974 registers
   report_clock: FAIL SRAM u_horizon/u_horizon/u_ram at slow: arrival 278.7 ps, 89.7 ps ahead of the registers' mean (40 to 80 ps)
   report_clock: FAIL SRAM u_linebuf/g_bank[1].u_linebuf_bank/u_ram at fast: arrival 203.7 ps, 31.9 ps ahead of the registers' mean (at least 36 ps)
   report_clock: FAIL SRAM u_linebuf/g_bank[2].u_linebuf_bank/u_ram at slow: arrival 287.6 ps, 80.7 ps ahead of the registers' mean (40 to 80 ps)
   report_clock: FAIL SRAM u_temporal/u_colbank0/u_ram at fast: arrival 202.6 ps, 33.0 ps ahead of the registers' mean (at least 36 ps)
   report_clock: 201 hold buffers in front of 201 of the 1476 SRAM inputs
   report_clock: FAIL, 5 checks failed

Five of the 14 SRAM checks fail (u_linebuf bank 3 as bank 2), against two in
run 10, and 201 SRAM inputs now have a hold buffer. The lead is chosen on
placement estimates, which routing moves by about 20 ps, so the choice has
to be made or corrected on routed parasitics.

Timing ECO on run 10's routed block
-----------------------------------

``flow/eco.tcl`` (commit 9c6585c) loads the routed database with the SPEF
that ``flow/extract.tcl`` writes, removes fill, starts the global router's
incremental mode and repairs on extracted parasitics: slew with a 5% margin,
setup, functional hold with the scan enable and test mode free, and hold in
scan mode from the reset pins, which functional mode does not time. New and
resized cells are then legalized with every other cell locked, the nets
whose pins moved or changed lose their wires, and the router routes them
again after fill is put back. Its first try on run 10's block (6 threads)
gave:

.. code-block:: none

   6_3_eco_before_repair slow: setup WNS -40.8 ps, TNS -273.4 ps, hold WNS 0.8 ps
   6_3_eco_before_repair fast: setup WNS 177.3 ps, TNS 0.0 ps, hold WNS -12.9 ps
   u_core_reset/stage1_q$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  410.41  361.44  -48.97 (VIOLATED)
   u_reg_reset/stage1_q$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  431.90  384.08  -47.83 (VIOLATED)
   [INFO RSZ-0034] Found 117 slew violations.
   [INFO RSZ-0038] Inserted 209 buffers in 117 nets.
       final |       0 |       6 |        0 |      0 |     0 |    +0.0% |    7.150 |   ...
   [INFO RSZ-0046] Found 180 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 179 hold buffers.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   u_core_reset/stage1_q$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  270.39  281.47   11.08 (MET)
   u_reg_reset/stage1_q$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  266.00  271.08    5.08 (MET)
   eco: 395 new cells, 13 moved or resized, 722 nets to route again

The scan-mode figures before and after the repair are not comparable: the
procedure chose the reference register at the clock's mean arrival anew each
time, and the second choice moved the reset pins' arrival by 80 ps. The
reference is now chosen once, on the routed block. Two faults of the first
tries were fixed on the way: the estimator refused to repair after fill had
been removed (EST-0104), so fill now comes out before the parasitics are
read, and resized cells were locked with the others and overlapped their
neighbours (DPL-0033).

The router's pass was not finished. It read every instance's pin access
again (25 minutes) and its first iteration worked over the whole block at
40 to 44 GB, with 2,245 markers at 80%; it was stopped there so that run
11's detailed routing could have the memory. Whether the ECO's routing
converges, and the slack on the routed ECO, remain to be seen.

Run 12: the narrowed RTL
------------------------

The RTL now stores each value once and only its live bits (commits 1d893d1
to 3f3a968), for the sign-off's RTL comparison, which had found 335
registers without a partner. Run 12 took it through the current flow to
global routing with ``FLOW_THREADS=4``, beside run 11's detailed routing.

.. code-block:: none

   4_place slow: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 9.0 ps
   5_cts slow: setup WNS 11.5 ps, TNS 0.0 ps, hold WNS 5.9 ps
   5_cts fast: setup WNS 150.0 ps, TNS 0.0 ps, hold WNS 4.4 ps
   6_1_global_route slow: setup WNS -5.1 ps, TNS -5.1 ps, hold WNS -7.2 ps
   6_1_global_route fast: setup WNS 120.2 ps, TNS 0.0 ps, hold WNS -18.4 ps
   6_1_global_route: 159072 cells, LVT 22.6%, RVT 59.5%, SLVT 17.9%

Synthesis gave 143,542 cells (144,728 in run 11). The clock tree stage put
the SRAM clocks 50.3 to 69.3 ps ahead at SS and inserted 9,977 hold buffers,
and the hold stage 959 more. Global routing has no overflow (M2 41.4%, M3
40.2%). On the floorplan netlist the RTL comparison passes:

.. code-block:: none

   PASS  rtl          6 of 6 items passed, 344 s
   841 of 841 outputs proved equal to the RTL
   18994 of 18994 registers' next states proved equal to the RTL
   1483 of 1483 macro inputs proved equal to the RTL

It was run as ``signoff run --only rtl`` on a copy of ``signoff/sbm.toml``
whose database is the floorplan's, since the configuration names the final
one. ``make ci-flow`` passed on run 12's global placement (floorplan check,
slice check with 2,148 sliced flops, early sign-off).

Not done
--------

The ECO on run 11's routed block was started after its detailed routing and
had not finished when this record was written. Run 12 has not been routed in
detail, and no whole sign-off run was made on runs 11 or 12.
