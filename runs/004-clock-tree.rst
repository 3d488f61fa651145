Run 6: clock trees
==================

The placed block of run 5 was taken through ``flow/cts.tcl`` and
``flow/cts_branch.tcl`` on eight threads. Parasitics are estimated from the
placement, with clock wires on M5.

Trees
-----

The tree builder made one tree for ``clk`` (with its 39 clock gates on a
branch of their own, balanced against the registers) and one for ``reg_clk``.
The SRAM clock pins were taken off the net before it ran, and were hung on the
tree afterwards, each through a buffer beside its pin fed from the ungated
tree net whose arrival brings the SRAM about 60 ps ahead of the registers.
Three rounds of measuring and moving the feed gave:

.. code-block:: none

   cts: u_horizon/u_horizon/u_ram clock at 302.4 ps, 68.8 ps ahead of the registers
   cts: u_linebuf/g_bank\[0\].u_linebuf_bank/u_ram clock at 313.9 ps, 57.3 ps ahead of the registers
   cts: u_linebuf/g_bank\[1\].u_linebuf_bank/u_ram clock at 313.6 ps, 57.6 ps ahead of the registers
   cts: u_linebuf/g_bank\[2\].u_linebuf_bank/u_ram clock at 324.5 ps, 46.6 ps ahead of the registers
   cts: u_linebuf/g_bank\[3\].u_linebuf_bank/u_ram clock at 309.7 ps, 61.4 ps ahead of the registers
   cts: u_temporal/u_colbank0/u_ram clock at 288.3 ps, 82.9 ps ahead of the registers
   cts: u_temporal/u_colbank1/u_ram clock at 309.1 ps, 62.0 ps ahead of the registers

The feeds come in steps of one tree level (about 30 ps), so the leads spread
from 47 to 83 ps.

The register file's tree came out 197 ps ahead of the core's (177.1 ps
against 374.2 ps at SS). Its paths into the core are timed synchronously, so
a first hold repair on that tree found 7,767 failing endpoints and stopped at
its cap of 14,958 buffers with hold still 71 ps short. The stage now puts a
chain of delay buffers at the ``reg_clk`` root, one at a time against a gauge
register, until the two means meet:

.. code-block:: none

   cts: reg_clk mean arrival 177.1 ps against clk 374.2 ps at SS
   cts: reg_clk 11.2 ps behind clk with 8 delay buffers, the last adding 24.1 ps

``scripts/report_clock.tcl`` on the saved database:

.. code-block:: none

   clk slow: insertion delay min 334.1, mean 374.2, max 399.8 ps, skew 65.7 ps over 18000 registers
   clk fast: insertion delay min 208.8, mean 238.0, max 257.2 ps, skew 48.4 ps over 18000 registers
   reg_clk slow: insertion delay min 358.7, mean 364.0, max 371.9 ps, skew 13.3 ps over 1208 registers
   reg_clk fast: insertion delay min 214.8, mean 219.0, max 225.2 ps, skew 10.4 ps over 1208 registers
   FAIL SRAM u_linebuf/g_bank[2].u_linebuf_bank/u_ram at fast: arrival 206.2 ps, 31.8 ps ahead of the registers' mean (at least 36 ps)
   FAIL SRAM u_linebuf/g_bank[3].u_linebuf_bank/u_ram at fast: arrival 202.7 ps, 35.2 ps ahead of the registers' mean (at least 36 ps)
   FAIL SRAM u_temporal/u_colbank0/u_ram at slow: arrival 288.3 ps, 85.9 ps ahead of the registers' mean (40 to 80 ps)
   9558 hold buffers (BUFx2_ASAP7_75t_R 9558)
   0 hold buffers in front of 0 of the 1476 SRAM inputs

The script judges the SRAM lead at 40 to 80 ps at SS and at least 36 ps at FF
(the SRAMs' 50 ps input hold and 8 ps of uncertainty, less the fastest scan
flop's clock-to-output at FF). The lead shrinks with the tree at FF, so two
SRAMs fall 1 to 4 ps short there and one is 6 ps beyond the band at SS. No SRAM
input needed a hold buffer.

Repair
------

After the constraints were read again with the tree built, setup repair
closed the 156 failing endpoints, and hold repair at both corners, with the
scan enable and test mode freed, inserted 9,558 hold buffers.

.. code-block:: none

   5_cts slow: setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 7.4 ps
   5_cts fast: setup WNS 185.6 ps, TNS 0.0 ps, hold WNS 4.8 ps
   Design area 35586 um^2 58% utilization.
   5_cts: 159137 cells, LVT 23.1%, RVT 57.0%, SLVT 19.9%

A hold analysis on the tree before repair counted where the failing
endpoints were: 3,361 scan inputs within ``clk`` (worst -64 ps), 923 data
inputs within ``clk`` (worst -25 ps), 602 data inputs from ``reg_clk`` into
``clk`` (worst -157 ps, before the balance) and 57 within ``reg_clk``. Most
hold buffers therefore sit on scan shift paths between flops of different
leaf clusters. Stitching the chains again by leaf cluster after the tree
would remove most of them; that is not done yet.

Rows and utilization
--------------------

``scripts/report_design.tcl`` on the saved database reports the rows that
the output slices of finding R10 need, and the share of each region that the
cells fill:

.. code-block:: none

   report_design: PASS starting utilization 53.02% (target 53% within 0.5 points)
   report_design: PASS SLVT share 20.84% of logic cells (limit 35%)
   report_design: utilization 57.18%, counting logic cells (buffers, clock tree and hold cells included) and macros over the core, without taps, end caps, fillers or decaps
   report_design: PASS outline aspect 1.4993 (target 1.5 within 1%)
   report_design: 814 rows above the line buffer (top at 85.104 um) cross the slice band 160.650 to 203.850 um, from y 86.400 to 305.910 um
   report_design: 667 slice indices in 5 columns need 334 slice rows, two bits a row
   report_design: PASS slice rows: 814 rows available for 334 needed, 480 spare
   report_design: region south    202.8 x   84.0 um, macros  11172.0 um2, logic cells   2094.1 um2,  35.7% of the area outside macros
   report_design: region east      43.2 x  221.1 um, macros      0.0 um2, logic cells   3917.7 um2,  41.0% of the area outside macros
   report_design: region north    159.6 x   46.8 um, macros   2960.6 um2, logic cells   1768.4 um2,  39.2% of the area outside macros
   report_design: region centre   159.6 x  174.2 um, macros      0.0 um2, logic cells  13464.0 um2,  48.4% of the area outside macros
