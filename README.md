# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![routed block, run 11](runs/sbm_routed.png)

The block is **not signed off**. The RTL passes its bench bit-exactly against
the reference model, and it now stores each value once and only its live
bits (commits 1d893d1 to 3f3a968), so that the sign-off's RTL comparison
passes on the floorplan netlist of run 12: 841 outputs, 18,994 registers and
1,483 SRAM inputs proved, none unpaired. Run 12 (this RTL and the current
flow) has reached global routing with setup 5.1 ps short at SS and hold 18.4
ps short at FF on routed estimates, and no overflow. Run 11 (RTL of 080da47,
clock nets on M4 to M7) was routed in detail with 4 router markers left and,
before the ECO, misses setup by 18.6 ps at SS and hold by 4.1 ps at FF on
extracted parasitics. The last block signed off as a whole is run 10 (RTL of aa358f7, flow of
8d47af1): every sign-off check but four passed, and slack, electrical
(slew), clocks (clock slew) and the RTL comparison stay open in
`signoff/pending` (`runs/010-detailed-route.rst`). The timing ECO that
answers run 10's misses (`flow/eco.tcl`, now a stage between detailed
routing and the final database) repaired them on run 10's extracted
parasitics but has not yet been seen through routing
(`runs/011-clock-layers-sram-feeds-eco.rst`). The table gives each target
against the latest measurement.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | run 11: WNS -18.6 ps, TNS -0.347 ns on extracted parasitics (OpenRCX, before the ECO); run 10: -40.8 ps, TNS -0.273 ns (26 endpoints) in sign-off | runs 11 and 10, `runs/011-clock-layers-sram-feeds-eco.rst`, sign-off `slack` |
| hold at FF | >= 0 | run 11: -4.1 ps on extracted parasitics (before the ECO); run 10: -12.9 ps (26 endpoints), and in scan mode the reset synchronizer inputs -48 ps at SS | runs 11 and 10, sign-off `slack` |
| setup at placement | WNS no worse than about -55 ps | +22.2 ps (run 12), +21.5 ps (run 11), -26.6 ps (run 10) | runs 12, 11 and 10 |
| SRAM clocks ahead of the registers | about 60 ps | run 11 routed: 67.0 to 89.7 ps at SS, 31.9 to 48.2 ps at FF, 201 hold buffers at SRAM inputs; run 10: 59 to 92.7 ps at SS | run 11, `scripts/report_clock.tcl` (5 of 14 SRAM checks fail) |
| `reg_clk` tree balanced against `clk` | balanced | run 11 routed: `reg_clk` mean 398.7 ps within `clk`'s 320.6 to 399.4 ps at SS, 239.4 ps within 205.1 to 262.2 ps at FF | run 11, `scripts/report_clock.tcl` |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | bench `affine128` |
| SLVT share | at most 35% of cells | 20.2% of logic cells | run 10, `scripts/report_design.tcl` |
| outline | 1.5 times as tall as wide | 204.8 x 307.3 um (1.5005) | run 10, floorplan check |
| starting utilization | 53% after the scan swap | 53.0% | run 5, floorplan check |
| signal layers | M1 to M7, supply on M8 and M9 | no overflow on M2 to M7, clock nets on M4 to M7 | runs 10 and 12 |
| slice check | every sliced flop in its column, east pins in slice order | PASS on the routed block (2,148 sliced flops) | run 10 |
| scan chains | 16 chains stitched by location | shift simulation passes through all 16 on the clock-tree netlist | `scripts/scan_shift_sim.py` |
| four-state reset | no control output unknown after reset | PASS on the final netlist (12 control outputs) | run 10, `scripts/four_state_sim.py` |
| cells | about 50,000 (size limit 150,000) | 143,542 after synthesis, 159,072 after global routing | run 12 |
| detailed routing | no router markers | run 11: 4 after five iterations (M3 spacing to supply straps), 0 antenna violations, 2 h 44 min, up to 46 GB; run 10: 0 after five iterations, 2 h 55 min | runs 11 and 10 |
| logic and gate simulation | equivalence, structure, crossings, gate simulation pass | all four pass on run 10's final netlist; the RTL comparison fails there and passes on run 12's floorplan netlist (see `signoff/pending`) | runs 10 and 12, sign-off |
| electrical | slew, capacitance, fanout within limits | slew over 0.32 ns at 336 pins at SS | run 10, sign-off `electrical` |
| static IR drop | within 3% per rail | VDD 2.65% (18.5 mV), VSS 2.37% (16.6 mV), supplies ideal at the M9 pins | run 10, sign-off `ir` |
| DRC | clean | sign-off `drc` passes on 131 of 651 windows drawn by the deck; 40,133 markers in 17 rules that the command does not judge | run 10 |
| LVS | clean | sign-off `lvs` passes; the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted | run 10 |
| antennas | clean | 0 violations after detailed routing; the kit has no antenna rules | run 10 |
| testbench | passes | 10 of 10 runs | bench |
| coverage | 90% lines and branches | 99.6% lines (2,486 of 2,496), 98.7% branches (1,539 of 1,559) | coverage |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (1 set aside), 18 of 20 (1 proved equivalent) | mutants |

The bench, mutant and coverage figures come from `make test` and `signoff run
--only coverage` on commit f0e445e, the flow figures of runs 11 and 12 from
their logs, and those of run 10 from its whole sign-off run. Of the three
mutants that survive, one is proved equivalent by a SAT miter and two are
argued unreachable in the verification plan, with simulation monitors in
support. Every figure that rests on the SRAMs
is an estimate, because the fakeram views have typical timing only and
`fakeram7_64x256` ships no model.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full-size
RTL with every unit of the plan, the self-checking testbench, coverage and
mutants, the constraints for both modes, the floorplan, power grid, scan
stitching and bit-slice placement, placed timing, the clock trees with the
SRAMs' early branch, global routing without overflow, detailed routing with
no router marker, the GDS, the hand-off views, the own checks (floorplan,
slices, design report, scan shift and four-state simulations) and a whole
sign-off run (run 10).

Open, each listed in `signoff/pending`: setup and hold after routing
(slack), slew (electrical) and clock slew (clocks), all for the timing ECO;
the RTL comparison of a routed block of the current RTL; two SRAM clock
leads of run 10 outside the own clock report's band; and the cell count,
which is three times the customer's estimate because of the width of the
stored motion records.

## Using the repository

You need the tools of the design machine: OpenROAD-flow-scripts (`FLOW_HOME`)
with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off and must be
on `PATH`.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench and mutants through `signoff` |
| `make cases` | rewrites the generated cases from the reference model |
| `make model-check` | the model's own hand-worked checks |
| `make ci-flow` | synthesis, floorplan, grid and global placement, then the early sign-off run and the floorplan check |
| `make flow-place` | placement with timing repair at SS and FF |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the clock trees, hold repair on routed estimates and global routing, detailed routing, the timing ECO on extracted parasitics, the final database and the GDS |
| `make views` | the hand-off views into `build/views`, each timing view in a session of its own corner |
| `make scan-sim`, `make four-state-sim` | the scan shift and four-state simulations of the final netlist |
| `make signoff` | every stage to GDS, then the own checks and the whole sign-off run side by side, each verdict printed at the end (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`.ci/run` runs `make model-check`, `make test` and `make ci-flow` from an empty
build folder. It took 41 minutes on the last landing, of which synthesis is
about 10, against an aim of 20. Each flow stage depends on a content stamp of its sources, so a
fresh checkout on an old build folder redoes only the stages whose sources
changed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, top `sbm` |
| `views/` | the simulation model of the horizon SRAM, which the kit lacks |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases (see its README) |
| `flow/` | synthesis settings, constraints by mode and the flow stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, verification plan, review table and integration notes |
| `runs/` | the run table, run records and layout pictures |
