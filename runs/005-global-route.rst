Run 7: global routing
=====================

The clock-tree database of run 6 was routed globally on M2 to M7
(``flow/global_route.tcl``) with a quarter of each layer's tracks held back
for the detailed router.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1221957        419389           34.32%             0 /  0 /  0
   M3             1724917        709113           41.11%             0 /  0 /  0
   M4             1306520        257470           19.71%             0 /  0 /  0
   M5             1437482        234722           16.33%             0 /  0 /  0
   M6             1089492        114162           10.48%             0 /  0 /  0
   M7             1097412         17153            1.56%             0 /  0 /  0
   Total          7877780       1752009           22.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1274994 um
   [INFO GRT-0303] Global routing runtime = 00:09:24
   6_1_global_route_before_repair slow: setup WNS -41.2 ps, TNS -2944.6 ps, hold WNS 0.1 ps
   6_1_global_route_before_repair fast: setup WNS 148.9 ps, TNS 0.0 ps, hold WNS -46.4 ps
   6_1_global_route slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 0.1 ps
   6_1_global_route fast: setup WNS 178.0 ps, TNS 0.0 ps, hold WNS -46.4 ps
   [INFO ANT-0002] Found 0 net violations.

There is no overflow, and setup repair on the routed estimates closed the
211 failing endpoints (46 slew repairs, 87 buffers). The router needed a few
rounds of its overflow iterations on local hot spots, although the average
use is 22%.

Hold
----

The first version of the stage also repaired hold in the router's
incremental mode. That re-routes each new buffer and had not finished 4,879
endpoints after 30 minutes (a stack sample showed it in
``FastRouteCore::getOverflow2D`` under ``RepairHold::makeHoldDelay``), so it
was stopped and the stage now repairs slew and setup only.

A hold analysis on the routed estimates at FF counted:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - endpoints failing
     - worst (ps)
   * - ``reg_clk`` to ``clk``, data
     - 563
     - -46.4
   * - ``clk``, scan inputs
     - 1,018
     - -30.9
   * - ``clk``, data
     - 523
     - -26.0
   * - ``reg_clk``, data
     - 3
     - -0.8

The ``reg_clk`` tree was balanced to the core's mean at SS, 10 ps ahead. At
FF the routed core tree is slower than estimated (73 ps in its root buffer
against about 40 in the placement estimate), so the register file runs ahead
of the core there and its POC bank paths into the slice registers miss hold.
Within ``clk`` the routed clock wires take up to 31 ps from paths that hold
repair had left 5 ps above its limit.

For the next run the clock-tree stage holds ``reg_clk`` 15 ps behind the
core's mean at SS and repairs hold with a 30 ps margin (``flow/cts_branch.tcl``).
Run 8, the first detailed route, was started from this database before that
change, so its hold misses are expected.

Picture
-------

``runs/sbm_global_route.png`` shows the block after this stage (cells,
macros and pins, without the supply grid), written by ``flow/picture.tcl``
with ``STAGE=6_1_global_route``. The logic gathers in the centre and thins
out beside the SRAMs in the corners.
