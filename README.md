# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![placed block](runs/sbm_place.png)

The block is **not signed off**. The RTL passes its bench bit-exactly against
the reference model, and the layout has reached placement with timing still
open. The table gives each target against the latest measurement.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | WNS -222 ps, TNS -47.2 ns after placement | run 4, `runs/002-first-placement.rst` |
| hold at FF | >= 0 | -13.2 ps after placement, before the clock tree | run 4 |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | bench `affine128` |
| SLVT share | at most 35% of cells | 22.3% | run 4 |
| outline | 1.5 times as tall as wide | 205.3 x 307.8 um (1.4996) | run 4, floorplan check |
| starting utilization | 53% after the scan swap | 53.0% | run 4, floorplan check |
| signal layers | M1 to M7, supply on M8 and M9 | held by the floorplan check | run 4 |
| slice check | every sliced flop in its column, east pins in slice order | PASS after placement, not yet after routing | run 4 |
| cells | about 50,000 (limit file ceiling 100,000) | 148,421 after synthesis, 150,330 after placement | runs 1 and 4 |
| static IR drop | within 3% per rail | not run (no routed block) | none |
| DRC, LVS, antennas | clean | not run | none |
| testbench | passes | 10 of 10 runs | bench |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | coverage |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | mutants |

The bench, mutant and lock figures come from `.ci/run` on a clean clone of
commit 3e0109c, whose flow part was run again on commit b9671d4. Coverage comes from a `signoff --only mutants,coverage` run on
the RTL of commit fa657b5 with the bench of commit fe38ae0, and the placement
figures (run 4) from the RTL of commit fa657b5. Every figure that rests on the
SRAMs is an estimate, because the fakeram views have typical timing only and
`fakeram7_64x256` ships no model.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full-size
RTL with every unit of the plan, the self-checking testbench, coverage and
mutants, the constraints for both modes, the floorplan, power grid, scan
stitching and bit-slice placement, and the floorplan and slice checks.

Open, each listed in `signoff/pending`: setup timing at placement (the
target of about -55 ps is not reached), the clock tree, routing, GDS and the
whole sign-off run, the IR drop, DRC and LVS, and the cell count, which is three
times the customer's estimate because of the width of the stored motion
records.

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
| `make signoff` | every stage, then the whole sign-off run |

`.ci/run` runs `make model-check`, `make test` and `make ci-flow` from an empty
build folder. It takes about 42 minutes, of which synthesis is 10, against an
aim of 20.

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
