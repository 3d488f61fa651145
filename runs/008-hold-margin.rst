Run 9: clock tree with a 30 ps hold margin
==========================================

Run 7 left 2,100 endpoints short of hold at FF once the clock wires were
routed. This run repeated the clock-tree branch stage on the tree of run 6
in its own build folder, with ``reg_clk`` held 15 ps behind the core's mean
at SS and hold repaired with a 30 ps margin and a cap of 20% more buffers.

.. code-block:: none

   cts: reg_clk mean arrival 177.1 ps against clk 374.2 ps at SS
   cts: reg_clk -12.9 ps behind clk with 9 delay buffers, the last adding 24.1 ps
   [INFO RSZ-0046] Found 22623 endpoints with hold violations.
           0 | ... |    +0.0% | -72.801 | -51180.820 | u_eval_array/u_tmv_packer/tmv_data_q[29]$_DFF_P_/SI
       final | ... |    +5.4% | -28.342 |  -4784.242 | u_commit/stage_c_terms1_q[5]$_SDFF_PP1_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   5_cts slow: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -22.6 ps
   5_cts fast: setup WNS 175.5 ps, TNS 0.0 ps, hold WNS -28.4 ps
   Design area 36780 um^2 59% utilization.
   5_cts: 175517 cells, LVT 20.9%, RVT 61.0%, SLVT 18.0%

The lag works: ``reg_clk`` now runs 12.9 ps behind the core. The margin does
not: the repair stopped with 28 ps still missing against its margin, and the
block has 16,380 more cells than run 6. Most of the failing endpoints are scan
inputs. The stage keeps the lag and goes back to a 5 ps margin; the scan
chains need stitching by clock leaf before a wider margin can pay off.

Global routing of this tree, with half of M2's tracks held back:

.. code-block:: none

   M2              810631        350211           43.20%             0 /  0 /  0
   M3             1724917        713957           41.39%             0 /  0 /  0
   Total          7466454       1793399           24.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1315618 um
   6_1_global_route slow: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS -36.4 ps
   6_1_global_route fast: setup WNS 134.1 ps, TNS 0.0 ps, hold WNS -50.6 ps

With 16,000 more cells and a third less room on M2 there is still no
overflow, at 3% more wire than run 7. Whether the detailed router then
leaves fewer markers on M2 is not yet measured.
