# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![block after global routing](runs/sbm_global_route.png)

The block is **not signed off**. The RTL passes its bench bit-exactly against
the reference model, and the layout of run 10 (RTL and flow of commit
9c42334, with the hold stage of 8d47af1) has been through the clock trees and
global routing with setup met and 50 endpoints short of hold at FF. Its
detailed route is in progress. The table gives each target against the
latest measurement.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | WNS +1.9 ps, TNS 0 on routed estimates after global routing | run 10, `runs/009-hold-on-routed-estimates.rst` |
| hold at FF | >= 0 | -19.5 ps on routed estimates (50 endpoints at FF, 2 at SS) | run 10 |
| setup at placement | WNS no worse than about -55 ps | -26.6 ps (run 10), -11.8 ps (run 5) | runs 10 and 5, `runs/003-timing-rtl.rst` |
| SRAM clocks ahead of the registers | about 60 ps | 51 to 67 ps at SS for six SRAMs, 89 ps for `u_colbank0` | run 10 |
| `reg_clk` tree balanced against `clk` | balanced | `reg_clk` 14.5 ps behind the core's mean at SS, by design | run 10 |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | bench `affine128` |
| SLVT share | at most 35% of cells | 19.3% of logic cells after global routing (flow report) | run 10 |
| outline | 1.5 times as tall as wide | 204.9 x 307.3 um (1.4993) | run 5, floorplan check |
| starting utilization | 53% after the scan swap | 53.0% | run 5, floorplan check |
| signal layers | M1 to M7, supply on M8 and M9 | no overflow on M2 to M7 | run 10 |
| slice check | every sliced flop in its column, east pins in slice order | PASS after placement, not yet after routing | run 5 |
| scan chains | 16 chains stitched by location | shift simulation passes through all 16 on the clock-tree netlist | `scripts/scan_shift_sim.py` |
| four-state reset | no control output unknown after reset | PASS on the global-routing netlist (12 control outputs) | run 10, `scripts/four_state_sim.py` |
| cells | about 50,000 (size limit 150,000) | 144,993 after synthesis, 162,163 after global routing | run 10 |
| detailed routing | no router markers | 38,688 markers after the first iteration (run 10); run 8 had 43,482 | run 10 |
| logic and gate simulation | equivalence, structure, crossings, gate simulation pass | all four pass on the clock-tree netlist, not yet on a final one | `runs/007-logic-on-clock-tree.rst` |
| static IR drop | within 3% per rail | not run (no routed block) | none |
| DRC, LVS, antennas | clean | not run (no GDS) | none |
| testbench | passes | 10 of 10 runs | bench |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | coverage |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | mutants |

The bench, mutant and coverage figures come from `signoff run --only
lock,design,bench` and `--only mutants,coverage` on the RTL of commit aa358f7
(CI last passed on a clean clone of c95ee82 in 33 minutes), and the flow
figures from run 10 on that same RTL. Every figure that rests on the SRAMs is
an estimate, because the fakeram views have typical timing only and
`fakeram7_64x256` ships no model.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full-size
RTL with every unit of the plan, the self-checking testbench, coverage and
mutants, the constraints for both modes, the floorplan, power grid, scan
stitching and bit-slice placement, placed timing, the clock trees with the
SRAMs' early branch, global routing without overflow, and the own checks
(floorplan, slices, design report, clock report, scan shift and four-state
simulations).

Open, each listed in `signoff/pending`: hold at FF after routing, detailed
routing, GDS and the whole sign-off run with the IR drop, DRC and LVS, the
RTL comparison (always-zero low bits that synthesis removes), and the cell
count, which is three times the customer's estimate because of the width of
the stored motion records.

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
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-gds` | the clock trees, hold repair on routed estimates and global routing, detailed routing, the final database and the GDS |
| `make views` | the hand-off views into `build/views`, each timing view in a session of its own corner |
| `make scan-sim`, `make four-state-sim` | the scan shift and four-state simulations of the final netlist |
| `make signoff` | every stage to GDS, then the own checks and the whole sign-off run side by side, each verdict printed at the end (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`.ci/run` runs `make model-check`, `make test` and `make ci-flow` from an empty
build folder. It takes about 37 minutes, of which synthesis is 10, against an
aim of 20. Each flow stage depends on a content stamp of its sources, so a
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
