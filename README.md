# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![routed block, run 14](runs/sbm_routed.png)

**Release 1.0** is built from commit 7c58130 by run 14
(`runs/014-release.rst`). Run 14 is `make signoff` on a clean clone of commit
427efa3 with an empty build folder: it routed the block with no router
marker and ended `SIGNOFF FAIL`, with routing, LVS and slew clean but hold at
FF 9.8 ps short from `scan_in[0]` and clock slew at TT over its limit at three
register pins. The cell ECO stage was then added to the flow (commits 5a989e6
to 7c58130), and `make signoff` went on from the threshold-voltage ECO on the
same build folder. That run ended `SIGNOFF FAIL sbm` with 26 groups
passed and two failed: hold at FF misses by 0.33 ps at two `col_tdata`
input paths, and clock slew at TT is over its limit at the same three
register pins, because the cell ECO's clock sink moves did not take effect.
The block is therefore **not signed off**. Routing, LVS, DRC, slew, IR drop,
setup at every corner, the RTL comparison, equivalence and gate simulation
pass, and every item that fails is a row of `signoff/pending`. The table
gives each target against the final database of run 14 (after the cell
ECO) unless it names another stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | setup met in both modes at SS, TT and FF in sign-off, +9.4 ps worst (+9.4 ps at SS in the flow's own report) | run 14 final, sign-off `slack` |
| hold at SS, TT and FF | >= 0 | -0.33 ps at FF at 2 of 39,283 endpoints in both modes (`col_tdata[80]` and one other `col_` port path into the temporal skid entry), 0.49 ps in all; met at SS and TT. Before the cell ECO: -9.8 ps at FF at 5 endpoints (`scan_in[0]`) | run 14 final, sign-off `slack` |
| hold in scan mode at the reset pins | >= 0 | met (run 12: -88.6 ps at SS) | run 14, sign-off `slack` |
| setup at placement | WNS no worse than about -55 ps | +18.8 ps | run 14, `4_place.log` |
| hold buffers and `clk` skew | reduced at their cause | 5,060 hold buffers (run 12: 10,935), 1,318 of them on scan shift paths (run 12: 7,364); `clk` spreads 96.1 ps at SS and 80.8 ps at FF over the whole tree, shift neighbours kept on one leaf (2,285 leaf changes along the chains, 13,096 before the reorder) | run 14, `scripts/hold_buffer_classes.tcl`, `scripts/report_clock.tcl` |
| SRAM clocks ahead of the registers | at most 150 ps at SS, 36 to 140 ps at FF (`doc/plan.rst`) | 65.0 to 89.4 ps at SS, 35.1 to 43.5 ps at FF: line-buffer bank 3 is 0.9 ps under 36 ps at FF; 67 hold buffers directly in front of SRAM inputs (run 12: 228) | run 14 final, `scripts/report_clock.tcl` (1 of 14 SRAM checks fails) |
| `reg_clk` tree balanced against `clk` | balanced | `reg_clk` mean 403.9 ps within `clk`'s 320.9 to 417.0 ps at SS, 243.2 ps within 206.4 to 287.3 ps at FF | run 14 final, `scripts/report_clock.tcl` |
| clock slew at TT | at most 60 ps | 93.3 ps at 3 of 18,994 clock pins (worst `u_commit/stage_a_grad0_q[1]`), registers left on branch nets of the tree; the cell ECO's moves of these registers did not take effect (fixed in ca6029a, not yet run). Run 12: 65.0 ps at 7 pins | run 14 final, sign-off `clocks` |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | run 14, bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | run 14, bench `affine128` |
| SLVT share | at most 35% of cells | 19.45% of logic cells | run 14 final, `scripts/report_design.tcl` |
| outline | 1.5 times as tall as wide, at most 62,500 um2 | 204.066 x 306.180 um (1.5004, 62,481 um2) | run 14, `scripts/report_design.tcl`, sign-off `goals` |
| starting utilization | 53% after the scan swap | 52.99% | run 14, `scripts/report_design.tcl` |
| signal layers | M1 to M7, supply on M8 and M9 | no overflow on M2 to M7, clock nets on M4 to M7 | run 14, `6_1_global_route.log` |
| slice check | every sliced flop in its column, east pins in slice order | PASS on the final block and on the hand-off DEF (2,148 sliced flops, 668 pins) | run 14 final, `scripts/check_slices.tcl`, `make views` |
| scan chains | 16 chains stitched by location | 18,990 scan flops in 16 chains of 1,185 to 1,206; the shift simulation passes through all 16 on the final netlist | run 14 final, `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py` |
| four-state reset | no control output unknown after reset | PASS on the final netlist | run 14 final, `scripts/four_state_sim.py` |
| cells | about 145,000 synthesized (the customer's estimate was about 50,000), at most 290,000 | 143,586 after synthesis, 156,608 before fill | run 14 |
| detailed routing | no router markers | 0 after eight iterations (35,067, 3,432, 1,878, 65, 13, 9, 9, 0), 1 h 4 min; the cell ECO's 83 nets routed to 0 markers, every other net's wires unchanged | run 14 |
| run time of `make signoff` | well inside a session, about 5 h | 2 h 24 min from an empty build folder to the GDS, 40 min of sign-off beside the own checks; the cell ECO added 40 min | run 14, `build/flow/stage_times.log` |
| router memory | under 40 GB with no swap | 47.8 GB at 10 threads, with 2.2 GB of a swap file added by hand during the run; 47.7 GB at 8 threads in run 16 | run 14 and run 16, `6_2_route.log` |
| logic and gate simulation | equivalence, RTL comparison, structure, crossings, gate simulation pass | all pass on the final netlist | run 14 final, sign-off |
| electrical | slew, capacitance, fanout within limits | PASS: no pin over 0.32 ns at any corner (run 12: 154 at FF) | run 14 final, sign-off `electrical` |
| static IR drop | within 3% per rail | VDD 2.02%, VSS 2.27%, supplies ideal at the M9 pins | run 14 final, sign-off `ir` |
| DRC | clean | sign-off `drc` passes on 131 of 651 windows drawn by the deck; markers in 17 rules that the command does not judge | run 14 final |
| LVS | clean | sign-off `lvs` passes; the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted | run 14 final |
| antennas | clean | 0 violations after detailed routing and after the cell ECO; the kit has no antenna rules | run 14 |
| testbench | passes | 14 of 14 bench items | run 14, sign-off `bench` |
| coverage | 90% lines and branches | pass; 99.6% lines (2,486 of 2,496) and 98.7% branches (1,539 of 1,559) on the same RTL | run 14, sign-off `coverage`; figures from CI on c5a9499 |
| mutants | 85% of 30, 70% of 20 control | pass, with three survivors (one of all 30, two of the 20 control mutants) | run 14, sign-off `mutants` |

The bench, coverage and mutant figures come from the sign-off run of run 14
on RTL commit 3f3a968 (with the `LANES` check of 6ca399b); the own checks ran
beside it (`make signoff`). Every figure that rests on the SRAMs is an
estimate, because the fakeram views have typical timing only and
`fakeram7_64x256` ships no model. Of the three mutants that survive, one is
proved equivalent by a SAT miter and two are argued unreachable in the
verification plan, with simulation monitors in support.

**Run 16** (`runs/016-closure.rst`), the next closure run, was `make
signoff` on a clean clone of commit 99ae8b1 with an empty build folder. It
aimed the SRAM branches at the design plan's 90 ps lead, routed at 8
threads, and kept the cell ECO's 5 ps hold margin for more endpoints. It
routed clean in seven iterations (1 h 31 min at 8 threads) and reached
+11.3 ps of setup at SS, +2.0 ps of hold at FF and no slew miss after the
threshold-voltage ECO. The router peaked at 47.7 GB, as at 10 threads. The
cell ECO moved the seven registers off the tree's branch nets, and after
two fixes to the stage (commits 38aef8d and 35bd71d, made during the run)
it routed its 143 nets clean with every other net's wires unchanged; but
its hold repair timed the changed leaf nets with their parasitics from
before the moves, and hold at FF came out -8.0 ps in the stage's own
extracted timing. The sign-off run on run 16's final block ended `SIGNOFF
FAIL sbm` with 27 groups passed and only `slack` failed: hold at FF misses
by 7.99 ps at 16 endpoints in both modes. Clock slew now passes (57.6 ps at
TT, run 14: 93.3 ps), as do routing, LVS, DRC, electrical and IR drop
(2.17%), and every own check passes, the clock report's 14 SRAM checks
included (37.4 to 57.9 ps ahead at FF). Run 16 therefore does not replace
release 1.0; `runs/signoff.csv` holds its figures, as the last whole
sign-off run.

The customer's estimate was about 50,000 cells. The block synthesizes to
about 145,000 at `LANES` = 4 (143,586 in run 14, counting the seven SRAM
macros), about three times the estimate. Of those cells, 87% are logic, much
of it arithmetic (the two extrapolation engines take 22,313 cells and the two
POC scalers 9,452), and the 18,994 flip-flops hold wide values such as 108-bit
control point sets and the 664-bit output beat with its skid entry. The
Cell count section of `doc/plan.rst` breaks the total down by unit, and its
rows add up to it. The specification's size limit is 290,000 cells, twice the
synthesized size.

`LANES` builds one to four lanes; any other value stops elaboration with an
error. The specification allows two to six lanes, so five and six are a
deviation: the RTL refuses them rather than building four lanes without a
message, as it did before.

## Throughput and power

The bench's `workload` run measures 14.73 cycles a sustained 8x8 subblock
merge CU (`bench_cu8x8_cycles`, against the specification's 16), and one
128x128 affine CU takes 255 cycles (`bench_affine128_cycles`, against 256).
An 8K picture at 60 frames/s has 2,025 CTUs of 128x128, so at 900 MHz each
CTU may take 7,407 cycles. A CTU of 256 such 8x8 CUs takes about 3,771
cycles (51% of the budget), and a 128x128 affine CU 255 (3.4%). The block
draws 66.9 mW at TT at the sustained workload (sign-off `power`, run 14
final, an estimate because the SRAMs' power comes from their typical views
and the specification's figures). `doc/integration.rst` gives the
breakdown.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full-size
RTL with every unit of the plan, the self-checking testbench, coverage and
mutants, the constraints for both modes, the floorplan, power grid, scan
stitching and bit-slice placement, placed timing, the clock trees with the
SRAMs' early branch and the scan chains reordered by leaf, hold in scan mode
at the reset pins, global and detailed routing with no marker, the
threshold-voltage ECO and the cell ECO that routes only the nets it
touches, slew, LVS, DRC on the deck's windows, IR drop, the GDS, the
hand-off views with their slice check, the own checks (floorplan, slices,
design report, scan shift and four-state simulations) and CI.

Open, each a row of `signoff/pending` with its figure and cause:

- Hold at FF, 0.33 ps short at two `col_tdata` input paths in both modes.
  The cell ECO's margin fell from 5 to 3.8 ps under its cap of 40 endpoints
  a round, and sign-off reads these port paths about 2.5 ps worse than the
  flow.
- Clock slew at TT, 93.3 ps at three register pins in run 14; closed in
  run 16 (57.6 ps), whose block misses hold instead.
- One SRAM clock lead, line-buffer bank 3, 0.9 ps under the own clock
  report's 36 ps at FF in run 14; closed in run 16 by aiming the branches at
  the plan's 90 ps (37.4 to 57.9 ps at FF).
- The router's memory: 47.8 GB at 10 threads and 47.7 GB at 8 threads
  (run 16) against the target of 40 GB, with a swap file added by hand;
  the memory grows during the first iteration whatever the thread count
  and even when the cell ECO routes only a few hundred nets in windows.
- The cell ECO's clock sink moves (run 16): the hold repair after them
  reads the changed leaf nets' old parasitics, and hold at FF came out
  -8.0 ps after extraction. Commit 8044326 moves them in the clock tree
  stage instead, before any repair; no whole run has used it yet.
- The hand-off views are judged by no sign-off item, since the sign-off run
  times the flat layout (a `tool:` row); `make views` runs its own checks.
- `LANES` of 5 and 6, which the specification allows, stop elaboration.
- Release 1.0 is not one `make signoff` from a clean checkout: the cell ECO
  joined the flow after run 14 had started, and the checks ran again on run
  14's build folder.

## Using the repository

You need the tools of the design machine: OpenROAD-flow-scripts (`FLOW_HOME`)
with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off and must be
on `PATH`.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff` |
| `make cases` | rewrites the generated cases from the reference model |
| `make model-check` | the model's own hand-worked checks |
| `make lanes-check` | elaborates `LANES` = 0 to 8 in Yosys (two front ends), Verilator and Icarus and checks that only 1 to 4 build |
| `make ci-flow` | synthesis, floorplan, grid and global placement, then the early sign-off run and the floorplan check |
| `make flow-place` | placement with timing repair at SS and FF |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-cells`, `flow-final`, `flow-gds` | the clock trees, hold repair on routed estimates and global routing, detailed routing, the timing ECO by threshold-voltage swaps on extracted parasitics at SS, TT and FF, the cell ECO that inserts buffers and moves clock sinks and routes only the touched nets, the final database with fill and the GDS |
| `make views` | the hand-off views into `build/views`, each timing view in a session of its own corner |
| `make scan-sim`, `make four-state-sim` | the scan shift and four-state simulations of the final netlist |
| `make signoff` | every stage to GDS, then the own checks and the whole sign-off run side by side, each verdict printed at the end (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

Each flow stage depends on a content stamp of its sources, so a fresh
checkout on an old build folder redoes only the stages whose sources
changed, and each stage's time and peak memory go to
`build/flow/stage_times.log`. Detailed routing at `ROUTE_THREADS=10` peaked
at 47.8 GB in run 14, which a 48 GB machine holds only with a swap file (see
below).

`.ci/run` runs `make model-check`, then `make ci-flow` and `make test` side
by side from an empty build folder, sharing the cores by `CI_THREADS`
(default `nproc`). `make ci-flow` checks the placed block's floorplan, slices
and supply grid (`scripts/check_grid.tcl`, one process a net) beside the early
sign-off run. On a clean clone of commit 7c58130 with an empty HOME and
`CI_THREADS=4`, CI passed in 12.4 minutes while another flow run used 14
threads beside it: `make ci-flow` took 12.4 minutes (synthesis 5.8) and the
test command 7.1. On a clean clone of commit b6cd396 with `CI_THREADS=12` and the machine otherwise idle, CI passed in 11.2 minutes (`make ci-flow` 11.2, the test command 3.7). Commit 7242668 took 30.6 minutes; the supply checks that the
grid and global placement stages ran on one thread were what it lost.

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
