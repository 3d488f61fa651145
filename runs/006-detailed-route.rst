Run 8: first detailed route
===========================

The globally routed database of run 7 was filled (decap and filler cells of
each threshold voltage) and routed in detail on M2 to M7
(``flow/detail_route.tcl``) on eleven threads. This run started from the
clock-tree stage before its hold margin and ``reg_clk`` lag were changed, so
it carries the hold misses of run 7.

Pin access took 11.5 minutes. The first of the router's iterations took 49
minutes and left these markers:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 43482.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    323      0     52      0      5      0      1      0
   EOL                  0      0   2586      0    570      0    132      0      4      0      4      0      0
   Metal Spacing      147      0   1426      0   1922      0    119      0      2      0      5      0      0
   Recheck             18      0   7280      0   4526      0    966      0    110      0      8      0      1
   Short                0      2   3939    125    949     25    138      4     40      3     28      0      0
   eolKeepOut           0      0  15453      0   1955      0    581      0     21      0     12      0      0
   [INFO DRT-0267] cpu time = 08:17:10, elapsed time = 00:48:47, memory = 45028.39 (MB), peak = 47776.89 (MB)

Most markers are on M2 (end-of-line keep-outs, shorts and spacing), where
global routing had put 34% of the layer's capacity next to the cells' pins,
and on M3. The router's memory reached 47.8 GB, which is all of this
machine's memory: the run went on only because a swap file was added by
hand while it ran. A repeat on this machine needs that swap file, fewer
threads, or a smaller design.

For the next run, global routing should hold back more of M2 (an adjustment
of about 0.5 in place of 0.25) so that the detailed router starts with fewer
M2 markers. Stitching the scan chains again by clock leaf after the tree
would take most hold buffers off the scan paths, which were 3,361 of the
7,767 endpoints that failed hold before repair in run 6, and so free rows.

The second iteration reached 20% of the block in 14 minutes, with the
router's memory partly in swap. At that pace the route would not have ended
within the session, so it was stopped after 1 hour 45 minutes, and the time
went into the clock-tree and global-routing changes above.
