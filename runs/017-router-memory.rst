Run 17: router memory, and the closure run
==========================================

Run 17 began on a new machine with 47 GB of memory and no swap file, where
detailed routing at its run 16 peak of 47.7 GB could not have finished. It
is ``make signoff`` on a clean clone of main (commit 3dfa29d at first) with
an empty build folder, ``FLOW_THREADS=14``, ``SIGNOFF_THREADS=14`` and
``SIGNOFF_FLAGS=--record``. It was run to global routing first, the
router's memory was measured on that global route with the probes in
``scripts/router_probe``, and the cause found there was fixed in the power
grid (commit 6628153). ``make signoff`` then went on in the same clone and
build folder, which redid every stage from the power grid on.

Router memory: the probes
-------------------------

Each probe ran the router's first iteration (iteration 0) with the flow's
layers, and ``monitor.sh`` read the process's resident memory every 15 s.
Iteration 0 hands its workers to the threads in four batches, one for each
square of a 2 by 2 checkerboard of 7 by 7 routing cells (358 by 537 cells
of 0.57 um, about 1,000 workers a batch), and its progress lines show where
a batch ends: the marker count rises at 30%, when the first batch's
workers write back.

.. list-table::
   :header-rows: 1

   * - probe
     - database, setting
     - threads
     - memory at the end of the first batch
   * - p0
     - run 17's placement, global routing in the probe (no clock tree)
     - 6
     - 18.5 GB (20.2 GB at 70%)
   * - p1
     - the same
     - 8
     - 18.7 GB
   * - p2
     - run 17's ``6_1_global_route.odb``, the flow's command with its
       report options
     - 8
     - 33.7 GB
   * - p3
     - the same without the report options
     - 8
     - stopped at 20% at 28.2 GB, on the same curve as p2
   * - p4
     - p3 with jemalloc in place of the C library's allocator
     - 8
     - stopped at 10% at 21.3 GB, on the same curve as p2
   * - p6
     - p3 with the M1 to M2 rail cuts spread to a 0.54 um pitch in the
       loaded database
     - 8
     - 21.3 GB; iteration 0 ended at 31.5 GB, peak 32.8 GB

What the probes show:

- The thread count does not set the memory (p0 and p1), nor do the
  report options (p2 and p3), nor the allocator (p4: jemalloc gives the
  same growth, so the memory is held by live objects, not by freed memory
  that the allocator keeps).
- Almost all the growth happens during the first batch and stays; later
  batches add little. The router keeps each finished worker, with the
  shapes that it loaded for its region, until the whole batch has ended, so
  the peak is about what one quarter of the die's workers hold at once.
- The largest part of what a worker loads is the power grid's V1 cuts.
  The router's region query counted 5,042,601 V1 shapes against 3,080,943
  on M1 (every cell pin and obstruction) and 154,670 on M2. The grid's M1
  to M2 connection put a cut every 36 nm along the whole length of every
  rail: arrays of up to 5,608 cuts (``via1_2_201906_18_1_5608_36_36``).
  With the cuts at 0.54 um (p6: 605,265 V1 shapes), the first batch ended
  at 21.3 GB instead of 33.7 GB and the whole of iteration 0 peaked at
  32.8 GB, against run 16's 46.3 GB at the same point. Its marker counts
  were unchanged at the 30% and 60% marks (6,976 and 13,085), and it ended
  iteration 0 with 35,936 markers (run 16: 35,120).
- p1 and p3 differ by 15 GB at the end of the first batch although their
  shape counts differ by under 4%: the placement has no clock tree and
  about 8,000 fewer cells. What makes the difference was not found.

A fifth probe that removed and rebuilt the whole grid with ``pdngen
-ripup`` in the loaded database stopped at once with ``[CRITICAL
ORD-2008] unknown master term type``; the change was therefore tried by
editing the cut arrays' parameters in place (p6), and made in the flow in
``flow/pdn.tcl``. The probes ran beside run 17's stages, so their times are
not comparable; their memory is.

The fix: ``add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54
0.54}``. At run 16's 66.9 mW a VDD rail carries about 0.8 uA per um of its
length, so a cut carries under half a microampere and no point of an M1
rail is more than 0.27 um from a cut. The sign-off IR check of this run
says whether the drop moved (run 16: VDD and VSS within 2.17%).

Since the thread count does not set the memory, the router and the ECO's
window routes now run at 14 threads (``ROUTE_THREADS``, commit 422e1d6).

Detailed routing
----------------

With the grid's new cuts, on 14 threads, from ``build/flow/6_2_route.log``:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 35936.   (iteration 0)
   [INFO DRT-0267] cpu time = 03:01:00, elapsed time = 00:14:05, memory = 32234.82 (MB), peak = 34711.91 (MB)
   [INFO DRT-0199]   Number of violations = 3493.
   [INFO DRT-0267] cpu time = 03:28:36, elapsed time = 00:16:11, memory = 33840.89 (MB), peak = 37877.56 (MB)
   [INFO DRT-0199]   Number of violations = 1773.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 4)
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 08:21:09, elapsed time = 00:40:26, memory = 32937.82 (MB), peak = 37926.85 (MB)
   [INFO ANT-0002] Found 0 net violations.

The router ended with no marker after five iterations (run 16: seven), in
40 min 26 s (run 16: 1 h 31 min at 8 threads). The stage took 45 min 29 s
and peaked at 38,837,092 kB by ``/usr/bin/time``, that is 37.0 GiB or
39.8 GB; the router's own peak, 37,926.85 MB, is the same figure in MiB.
Run 16 peaked at 47,693.20 MB. The machine had no swap file
(``swapon --show`` printed nothing) and 47 GiB of memory. The target of
40 GB with no swap is met, by 3 GiB if read in GiB and by 0.2 GB if read in
decimal gigabytes; the earlier records gave the router's MB divided by
1,000 as GB, which reads 37.9 GB here.
