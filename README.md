# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![routed block, run 10](runs/sbm_routed.png)

The block is **not signed off**. The RTL passes its bench bit-exactly against
the reference model. Run 10 (RTL of aa358f7, flow of 8d47af1) went from an
empty build folder through every stage to a routed database with no router
marker, a GDS, the hand-off views and a whole sign-off run. On extracted
parasitics setup misses by 40.8 ps at SS and hold by 12.9 ps at FF, and the
timing ECO that answers them is written but not yet run. The whole sign-off
run passes every check but four, which stay open in `signoff/pending`: slack,
electrical (slew), clocks (clock slew) and the RTL comparison
(`runs/010-detailed-route.rst`). The table gives each target against the
latest measurement.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | WNS -40.8 ps, TNS -0.273 ns (26 endpoints) on extracted parasitics; +1.9 ps on routed estimates | run 10, `runs/010-detailed-route.rst`, sign-off `slack` |
| hold at FF | >= 0 | -12.9 ps on extracted parasitics (26 endpoints); scan mode: reset synchronizer inputs -48 ps at SS | run 10, sign-off `slack` |
| setup at placement | WNS no worse than about -55 ps | -26.6 ps (run 10), -11.8 ps (run 5) | runs 10 and 5, `runs/003-timing-rtl.rst` |
| SRAM clocks ahead of the registers | about 60 ps | routed: 59 to 68 ps at SS for six SRAMs, 92.7 ps for `u_colbank0`; at FF 31.5 to 56 ps; no hold buffer at an SRAM input | run 10, `scripts/report_clock.tcl` (2 of 14 SRAM checks fail) |
| `reg_clk` tree balanced against `clk` | balanced | routed: `reg_clk` mean 381.0 ps against `clk` 364.5 ps at SS (held behind by design), 232.9 against 239.0 ps at FF | run 10, `scripts/report_clock.tcl` |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | bench `affine128` |
| SLVT share | at most 35% of cells | 20.2% of logic cells | run 10, `scripts/report_design.tcl` |
| outline | 1.5 times as tall as wide | 204.8 x 307.3 um (1.5005) | run 10, floorplan check |
| starting utilization | 53% after the scan swap | 53.0% | run 5, floorplan check |
| signal layers | M1 to M7, supply on M8 and M9 | no overflow on M2 to M7 | run 10 |
| slice check | every sliced flop in its column, east pins in slice order | PASS on the routed block (2,148 sliced flops) | run 10 |
| scan chains | 16 chains stitched by location | shift simulation passes through all 16 on the clock-tree netlist | `scripts/scan_shift_sim.py` |
| four-state reset | no control output unknown after reset | PASS on the final netlist (12 control outputs) | run 10, `scripts/four_state_sim.py` |
| cells | about 50,000 (size limit 150,000) | 144,993 after synthesis, 162,163 after global routing | run 10 |
| detailed routing | no router markers | 0 after five iterations (38,688 after the first), 0 antenna violations, 2 h 55 min, up to 48 GB | run 10 |
| logic and gate simulation | equivalence, structure, crossings, gate simulation pass | all four pass on the final netlist; the RTL comparison does not (see `signoff/pending`) | run 10, sign-off |
| electrical | slew, capacitance, fanout within limits | slew over 0.32 ns at 336 pins at SS | run 10, sign-off `electrical` |
| static IR drop | within 3% per rail | VDD 2.65% (18.5 mV), VSS 2.37% (16.6 mV), supplies ideal at the M9 pins | run 10, sign-off `ir` |
| DRC | clean | sign-off `drc` passes on 131 of 651 windows drawn by the deck; 40,133 markers in 17 rules that the command does not judge | run 10 |
| LVS | clean | sign-off `lvs` passes; the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted | run 10 |
| antennas | clean | 0 violations after detailed routing; the kit has no antenna rules | run 10 |
| testbench | passes | 10 of 10 runs | bench |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | coverage |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | mutants |

The bench, mutant and coverage figures come from `signoff run --only
lock,design,bench` and `--only mutants,coverage` on the RTL of commit aa358f7
(CI last passed on a clean clone of c95ee82 in 33 minutes), and the flow
figures from run 10 on that same RTL. One RTL change landed after run 10
(commit 080da47: only the live bits of the horizon base and the CTU positions
are stored, for the RTL comparison). It passes the bench with the same
figures, mutants 29 of 30 and 17 of 20, coverage 99.6% and 98.7%, and the
flow through global placement with the floorplan, slice and early sign-off
checks; it has not been through the rest of the layout. Every figure that rests on the SRAMs is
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
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the clock trees, hold repair on routed estimates and global routing, detailed routing, the timing ECO on extracted parasitics, the final database and the GDS |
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
