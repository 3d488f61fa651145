Runs
====

Each flow run that decided something has a short record in this folder. The
table lists them in order. Slack is at the SS corner with 5% derates and the
specification's uncertainty, on estimated parasitics before routing and on
extracted parasitics after it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,900 (145,562 cells)
     - ``001-trial-synthesis.rst``
   * - 2
     - placement, after repair_design
     - -788
     - -72.6
     - not run
     - 0.099 (placer estimate)
     - not run
     - 19,988 before buffering
     - ``002-first-placement.rst``
   * - 3
     - placement, after repair_timing
     - -238
     - -39.1
     - not run
     - 0.099 (placer estimate)
     - not run
     - 20,700
     - ``002-first-placement.rst``
   * - 4
     - placement, after repair_timing, with tie cells by location
     - -222
     - -47.2
     - -13.2 at FF
     - 0.099 (placer estimate)
     - not run
     - 34,538 with macros (150,330 cells)
     - ``002-first-placement.rst``
   * - 5
     - placement, after the RTL timing changes
     - -11.8
     - -0.057
     - -13.0 at FF
     - not run
     - not run
     - 34,238 with macros (147,269 cells)
     - ``003-timing-rtl.rst``
   * - 6
     - clock trees, after repair
     - +3.6
     - 0.0
     - +4.8 at FF (9,558 hold buffers)
     - not run
     - not run
     - 35,586 with macros (159,137 cells)
     - ``004-clock-tree.rst``
   * - 7
     - global routing, after slew and setup repair
     - +5.0
     - 0.0
     - -46.4 at FF (routed estimates)
     - 0
     - not run
     - 35,601 with macros (159,230 cells)
     - ``005-global-route.rst``
   * - 8
     - detailed routing, stopped in its second iteration
     - not measured
     - not measured
     - not measured
     - 0
     - 43,482 router markers after iteration 0
     - as run 7 plus fill
     - ``006-detailed-route.rst``
   * - 9
     - clock trees with a 30 ps hold margin (own build folder)
     - +1.1
     - 0.0
     - -28.4 at FF, repair unfinished
     - not run
     - not run
     - 36,780 with macros (175,517 cells)
     - ``008-hold-margin.rst``
   * - 10
     - global routing, after hold repair on routed estimates and setup repair
     - +1.9
     - 0.0
     - -19.5 at FF (routed estimates)
     - 0
     - not run
     - 35,781 with macros (162,163 cells)
     - ``009-hold-on-routed-estimates.rst``
   * - 11
     - detailed routing, final database and GDS (run 10 continued), on extracted parasitics
     - -40.8
     - -0.273
     - -12.9 at FF
     - 0
     - 0 router markers, 0 antenna violations
     - 35,781 with macros (162,163 cells before fill)
     - ``010-detailed-route.rst``
