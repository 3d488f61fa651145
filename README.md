# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![routed block, run 25](runs/sbm_run25_routed.png)

**Release 1.3 is commit 803dd1d, signed off by run 25**
(`runs/025-release-1.3.rst`). `make signoff FLOW_THREADS=14 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of that commit with an empty build
folder, on a machine with 47 GiB of memory and no swap file, ran every stage
from synthesis to the GDS and the sign-off in one invocation (4 h 07 min: 3 h 34 min to the GDS, then 33 min of sign-off beside the own checks). The
floorplan, slice, design report, clock report, scan shift, four-state and
spare checks passed on its final database, the recording sign-off run ended
`SIGNOFF PASS sbm` (28 groups passed, six not applicable), and `signoff run --release` on the same build
ended `SIGNOFF PASS sbm` (29 passed) with the locked limits present. `make
views` wrote the hand-off views and passed its three checks, and `make
views-selftest` saw each check fail on its faulty copies.

Release 1.3 mends six faults at the ports that release 1.2's block has:
tiled CTU orders hung the temporal unit, collocated entries sent while
`CONTROL.enable` was 0 were dropped, an 8,192-wide picture with 32x32 CTUs
hung at its second CTU row, a late field of an ended picture of the same
parity was used by the next picture, a P slice with its collocated picture in
L1 got the wrong `tempMv`, and SbTMVP CUs expanded slower than one 8x8 block
a cycle (287 cycles for a 128x128 CU, now 255). The testbench's `temporal`
and `sbtmvp128` runs fail on release 1.2's RTL and pass on release 1.3's.
The layout is new, built from the RTL by the whole flow in the outline of
release 1.2 (204.066 x 306.180 um, frozen with the RTL), with release 1.2's
pins and supply straps. It also carries 85 groups of spare cells for later
changes in metal alone, and its clock tree stage splits leaves whose
registers span over 60 um. Runs 21 to 24 were the attempts before it: run 21
failed only on clock slew at TT (65.9 ps on a leaf whose registers span
63.5 um), run 22
stopped in the cell ECO's window route (killed at 41.3 GB), run 23 failed
only on die area, since its outline had been sized again from the netlist,
and run 24 failed only on clock slew at TT (65.9 ps at one leaf that the tree
stage had not split, because a dummy load made it count as a branch).

Release 1.2 (commit aafff6b, run 20, `runs/020-release-1.2.rst`) has the
six faults; use release 1.3. Do not use release 1.1's timing models (commit
761d550, run 18): they count the 10 fF output load twice and give hold the
late clock-to-output delays, up to 306.5 ps too late at SS
(`runs/019-views-check.rst`). Release 1.0 (commit 7c58130, run 14) was not
signed off.

Every figure below is run 25's unless another run is named. Figures of
release 1.2's block are in run 20's record.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | setup met in both modes at SS, TT and FF, +7.2 ps worst at SS (`u_eval_array/g_setup_select[1].select_q` to `u_eval_array/g_entry[0].base_q[127]`) | run 25 final, sign-off `slack` |
| hold at SS, TT and FF | >= 0 | met in both modes: +3.78 ps at FF (`col_tdata[77]` to the temporal unit's skid entry`), +8.5 ps at TT, +9.1 ps at SS | run 25 final, sign-off `slack` |
| hold in scan mode at the reset pins | >= 0 | met: +7.9 ps at `u_reg_reset/stage1_q` in the flow's report (run 12: -88.6 ps at SS) | run 25, `6_4_eco_cells.log` |
| setup at placement | WNS no worse than about -55 ps | +17.1 ps | run 25, `4_place.log` |
| hold buffers and `clk` skew | reduced at their cause | 4,894 hold buffers (release 1.2: 5,512; run 12: 10,935): 1,572 on scan shift paths, 1,591 functional `clk` to `clk`, 59 `reg_clk` to `clk`, 1,012 from input ports, 339 on paths into SRAM inputs (79 of them directly in front of one, release 1.2: none), 317 serving several classes, 4 on no hold path; `clk` spreads 99.2 ps at SS and 88.3 ps at FF over the whole tree (release 1.2: 74.5 and 65.9 ps) | run 25 final, `scripts/hold_buffer_classes.tcl`, `scripts/report_clock.tcl` |
| SRAM clocks ahead of the registers | at most 150 ps at SS, 36 to 140 ps at FF (`doc/plan.rst`) | 88.8 to 100.4 ps at SS, 39.8 to 62.3 ps at FF, all 14 checks pass | run 25 final, `scripts/report_clock.tcl` |
| `reg_clk` tree balanced against `clk` | balanced | `reg_clk` mean 399.8 ps within `clk`'s 334.6 to 433.8 ps at SS, 240.4 ps within 212.1 to 300.4 ps at FF | run 25 final, `scripts/report_clock.tcl` |
| clock slew at TT | at most 60 ps | 53.6 ps worst (`u_temporal/st_cur_diff0[6]`), 0 of 19,861 register clock pins over (run 24: 65.9 ps); clock gates' clock pins are not judged (see the open list) | run 25 final, sign-off `clocks` |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | run 25, bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | run 25, bench `affine128` |
| 128x128 SbTMVP CU | 1,024/`LANES` = 256 cycles | 255 (release 1.2: 287); the bench also holds 64x64 and 32x32 SbTMVP CUs to 64 and 16 cycles | run 25, bench `sbtmvp128` |
| SLVT share | at most 35% of cells | 18.58% of logic cells | run 25 final, `scripts/report_design.tcl` |
| outline | 1.5 times as tall as wide, at most 62,500 um2 | 204.066 x 306.180 um (1.5004, 62,481 um2), frozen with the RTL | run 25, `scripts/report_design.tcl`, sign-off `goals` |
| starting utilization | 53% after the scan swap | 53.56%: the repairs came after the outline was frozen at 52.99% (release 1.2) | run 25, `scripts/report_design.tcl` |
| signal layers | M1 to M7, supply on M8 and M9 | no overflow on M2 to M7, no net above M7 | run 25, `6_1_global_route.log`, sign-off `routing` |
| slice check | every sliced flop in its column, east pins in slice order | PASS on the final block and on the hand-off DEF (2,148 sliced flops, 668 pins) | run 25 final, `scripts/check_slices.tcl`, `make views` |
| scan chains | 16 chains stitched by location | 19,687 scan flops in 16 chains: 15 of 1,232 or 1,233 on `clk`, 1,206 on `reg_clk`; the shift simulation passes through all 16 on the final netlist | run 25 final, `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py` |
| four-state reset | no control output unknown after reset | PASS on the final netlist | run 25 final, `scripts/four_state_sim.py` |
| cells | about 145,000 synthesized (the customer's estimate was about 50,000), at most 290,000 | 144,970 after synthesis, 152,449 logic cells placed before fill | run 25, sign-off `size` |
| spare cells | the specification's grid (Floorplan, Spare cells) | 85 groups, 1,275 cells, all tied, off the chains (`scripts/check_spares.tcl` PASS on 8 rules) | run 25 final |
| detailed routing | no router markers | 0 after six iterations (36,522, 3,875, 1,949, 49, 4, 0), 52 min at 14 threads; the cell ECO's window routes of 283 and 12 nets ended with 0 markers, every other net's wires unchanged | run 25 |
| run time of `make signoff` | well inside a session, about 5 h | 3 h 34 min from an empty build folder to the GDS (12,759 s of stages), and 33 min of sign-off beside the own checks: 4 h 07 min in all, nothing else on the machine until the GDS | run 25, `build/flow/stage_times.log` |
| router memory | under 40 GB with no swap | 37.5 GiB (39,300,940 kB; the router's own peak 38,380 MB) at 14 threads with no swap file, which is 40.2 GB in decimal units, 0.2 GB over in those units; the cell ECO's window routes 31.7 GiB (34.0 GB). Run 16: 47.7 GB with a swap file | run 25, `6_2_route.log`, `stage_times.log` |
| logic and gate simulation | equivalence, RTL comparison, structure, crossings, gate simulation pass | all pass on the final netlist | run 25 final, sign-off |
| electrical | slew, capacitance and fanout within limits | PASS: no pin over 0.32 ns at any corner (worst 0.311 ns at SS) | run 25 final, sign-off `electrical` |
| static IR drop | within 3% per rail | VDD 2.63%, VSS 2.50%, supplies ideal at the M9 pins | run 25 final, sign-off `ir` |
| DRC | clean | sign-off `drc` passes on its draw of 131 of 651 windows and on four more draws (seeds 5 to 8), 371 windows in all; 37,143 to 39,748 markers a draw in 16 or 17 rules that the command does not judge | run 25 final |
| LVS | clean | sign-off `lvs` passes; the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted | run 25 final |
| antennas | clean | 0 violations after detailed routing; the kit has no antenna rules, so sign-off's `antenna` is not applicable | run 25 |
| testbench | passes | 16 of 16 bench items | run 25, sign-off `bench` |
| coverage | 90% lines and branches | 99.69% lines (2,556 of 2,564) and 98.88% branches (1,586 of 1,604) | run 25, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 caught (one set aside), 18 of 20 control caught (one more proved equivalent) | run 25, sign-off `mutants` |

The bench, coverage and mutant figures come from run 25's recording sign-off
run on the release commit; the own checks ran beside it (`make signoff`).
Every figure that rests on the SRAMs is an
estimate, because the fakeram views have typical timing only and
`fakeram7_64x256` ships no model. Of the three mutants that survive, one is
proved equivalent and the premises of the other two are asserted in every
bench run (the verification plan, section "Surviving mutants").

**Release 1.0** was built from commit 7c58130 by run 14 (`runs/014-release.rst`)
and was not signed off: hold at FF missed by 0.33 ps at two `col_tdata` port
paths, and clock slew at TT was over its limit at three register pins. Run
16 (`runs/016-closure.rst`) closed the clock slew and the SRAM leads but
missed hold at FF by 7.99 ps, because the cell ECO's hold repair timed the
leaf nets that its clock sink moves changed with their parasitics from
before the moves; commit 8044326 moves those registers in the clock tree
stage, and in run 17 the cell ECO had no sink left to move. Run 16's router
peaked at 47.7 GB; run 17 found that the grid's V1 cuts, one every 36 nm
along every rail, made up most of what the router's workers hold, and with
the cuts at 0.54 um it peaked at 37.0 GiB.

The customer's estimate was about 50,000 cells. The block synthesizes to
about 145,000 at `LANES` = 4 (144,970 in run 25, counting the seven SRAM
macros), about three times the estimate. Of those cells, 87% are logic, much
of it arithmetic (the two extrapolation engines take 22,313 cells and the two
POC scalers 9,452 in release 1.2's netlist), and the 19,691 flip-flops hold
wide values such as 108-bit control point sets and the 664-bit output beat
with its skid entry. The Cell count section of `doc/plan.rst` breaks release
1.2's RTL down by unit (143,586 cells, run 14), and its rows add up to that;
release 1.3's repairs add 1,384 cells, which it does not break down. The
specification's size limit is 290,000 cells, twice the synthesized size.

`LANES` builds one to four lanes; any other value stops elaboration with an
error. The specification allows two to six lanes, so five and six are a
deviation: the RTL refuses them rather than building four lanes without a
message, as it did before.

## Throughput and power

The bench's `workload` run measures 14.73 cycles a sustained 8x8 subblock
merge CU (`bench_cu8x8_cycles`, against the specification's 16), and one
128x128 affine CU takes 255 cycles (`bench_affine128_cycles`, against 256).
A 128x128 subblock merge CU that takes the SbTMVP candidate also takes 255
(`bench_sbtmvp128_cycles`; 287 on release 1.2's RTL), so every CU type
expands at one 8x8 block a cycle with four lanes.
An 8K picture at 60 frames/s has 2,025 CTUs of 128x128, so at 900 MHz each
CTU may take 7,407 cycles. A CTU of 256 such 8x8 CUs takes about 3,771
cycles (51% of the budget), and a 128x128 affine CU 255 (3.4%). The block
draws 67.5 mW at TT at the sustained workload (sign-off `power`, run 25
final; an estimate because the SRAMs' power comes from their typical views
and the specification's figures). `doc/integration.rst` gives the
breakdown.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full-size
RTL with every unit of the plan, the self-checking testbench, coverage and
mutants, the constraints for both modes, the floorplan, power grid, scan
stitching and bit-slice placement, placed timing, the clock trees with the
SRAMs' early branch and the scan chains reordered by leaf, hold in scan mode
at the reset pins, setup and hold at every corner in both modes, clock slew,
the SRAM clock leads, global and detailed routing with no marker with no
swap file, the threshold-voltage ECO and the
cell ECO that routes only the nets it touches, slew, LVS, DRC on the deck's
windows, IR drop, the GDS, the own checks (floorplan, slices, design report,
clock report, scan shift and four-state simulations, spares), CI, the six
faults at the ports mended in the RTL and in the layout, the hand-off views
and their checks, and `SIGNOFF PASS sbm` on runs 17 to 20 and 25, among them
run 18 (release 1.1), run 20 (release 1.2) and run 25 (release 1.3).

Open (`signoff/pending` holds one row, `views`; every figure is from run 25
unless another run is named):

- In the frozen outline the repaired RTL starts at 53.56% utilization, 0.56
  points over the 53% that sized the outline at RTL freeze, because the
  specification's die area joined the limits at the freeze and the repairs
  came after it.
- No sign-off item judges the hand-off views: `signoff` 1.6d judges a
  block's Liberty and LEF only at a top that uses it as a macro, and this
  project has no top (a `tool:` row of `signoff/pending`, tried again for
  release 1.3). `make views` checks them itself and passed on run 25: the
  timing models against flat timing at every port at SS, TT and FF, the
  abstract against the DEF and GDS, and each mode's constraints of each
  corner against the flow's constraints at every port, register input and
  clock. No check judges the models under other loads and slews than the
  check's, or the GDS's drawn geometry against the DEF beyond the pins and
  the outline. The late models stay optimistic at outputs by what the load
  adds to the port wire, up to 10.0 ps at `axil_rdata[2]`, whose port wire is long, and 7.0 ps at `scan_out[0]` with 10 fF. The mode
  constraint check compares worst slacks and disabled arcs, not every path.
- Setup at SS is met by 7.2 ps and hold at FF by 3.78 ps, at the
  `col_tdata[77]` input path. The cell ECO's hold margin is 5.5 ps on the
  flow's extraction; after the first pass's window route the flow read
  +1.4 ps at FF, and the second pass brought it to +3.9 ps.
- Sign-off judges clock slew at register clock pins only. A timing session
  at TT on the routed block before the cell ECO read 123.8 and 74.3 ps at the
  clock pins of the clock gates `u_linebuf/u_issue_gate/u_icg` and
  `u_ctrl/u_slice_gate/u_icg`, which hang on one long net of the `clk`
  tree (`clknet_leaf_13_clk`, about 170 um north and 50 um west of its
  driver) with the SRAM branch's buffer; they are not mended. Run 24 read
  108.7 and 71.2 ps there.
- 79 hold buffers stand directly in front of 79 of the 1,476 SRAM inputs
  (release 1.2: none), where the SRAM clocks lead the registers' mean by as
  little as 39.8 ps at FF.
- The router peaked at 37.5 GiB (39,300,940 kB), which is 40.2 GB in decimal
  units, 0.2 GB over the 40 GB target in those units (run 17: 39.8 GB; run
  24: 40.8 GB). Why its workers hold 15 GB more on the routed flow's global
  route than on a global route of the placement without a clock tree was not
  found (`runs/017-router-memory.rst`). The cell ECO's window route over a
  few hundred nets takes about 25 minutes, mostly in the router's first
  iterations over the whole die, at up to 34.0 GB; run 25's first pass
  needed two such routes (4,306 s in all).
- `LANES` of 5 and 6, which the specification allows, stop elaboration.
- DRC: the sign-off draw and four more (seeds 5 to 8) of the release GDS
  passed and cover 371 of the die's 651 windows of 10 um; the other 280 were
  not checked (`runs/025-release-1.3.rst`, `scripts/drc_windows.py`).
- Of the three surviving mutants only the `sbm_mv_compress` one is proved
  equivalent (`make prove-mv-compress`). The premises that keep the
  list-builder and line-buffer ones invisible are asserted over the twelve bench
  runs and hold there (`make premises`), which proves nothing for other
  inputs.

## Using the repository

You need the tools of the design machine: OpenROAD-flow-scripts (`FLOW_HOME`)
with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off and must be
on `PATH`.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff`, then `make survivors` |
| `make survivors` | the checks of the surviving mutants: `make prove-mv-compress`, its self-test and `make premises` |
| `make prove-mv-compress` | the Yosys SAT proof that the `sbm_mv_compress` survivor never changes the code |
| `make premises` | the twelve bench runs with the premise checkers of `tb/sbm_premises.sv` bound in |
| `make prove-mv-compress-selftest`, `make premises-selftest` | changed copies on which each of those checks must fail |
| `make cases` | rewrites the generated cases from the reference model |
| `make model-check` | the model's own hand-worked checks |
| `make lanes-check` | elaborates `LANES` = 0 to 8 in Yosys (two front ends), Verilator and Icarus and checks that only 1 to 4 build |
| `make ci-flow` | synthesis, floorplan, grid and global placement, then the early sign-off run and the floorplan check |
| `make flow-place` | placement with timing repair at SS and FF |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-cells`, `flow-final`, `flow-gds` | the clock trees, hold repair on routed estimates and global routing, detailed routing, the timing ECO by threshold-voltage swaps on extracted parasitics at SS, TT and FF, the cell ECO that inserts buffers and moves clock sinks and routes only the touched nets, the final database with fill and the GDS |
| `make views` | the hand-off views into `build/views`, each timing view and each mode's constraints in a session of its own corner, then the timing model check against flat timing, the abstract check against the DEF and GDS, and the mode constraint check against the flow's constraints |
| `make views-selftest` | five faulty abstracts, two faulty fast models and three faulty scan-mode constraint files, on each of which its check must fail |
| `make views-hashes` | the SHA-256 of the netlist, DEF, three SPEF files, GDS and LEF of `build/views`, as written and without the writers' dates (`scripts/release_hashes.py`) |
| `make scan-sim`, `make four-state-sim` | the scan shift and four-state simulations of the final netlist |
| `make signoff` | every stage to GDS, then the own checks and the whole sign-off run side by side, each verdict printed at the end (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

Each flow stage depends on a content stamp of its sources, so a fresh
checkout on an old build folder redoes only the stages whose sources
changed, and each stage's time and peak memory go to
`build/flow/stage_times.log`. Detailed routing and the cell ECO's window
routes run at `ROUTE_THREADS=14`; the router's memory does not follow its
thread count, and in run 17 it peaked at 37.0 GiB with no swap file.

`.ci/run` runs `make model-check`, then `make ci-flow` and `make test` side
by side from an empty build folder, sharing the cores by `CI_THREADS`
(default `nproc`). `make ci-flow` checks the placed block's floorplan, slices
and supply grid (`scripts/check_grid.tcl`, one process a net) beside the early
sign-off run. On a clean clone of commit 7c58130 with an empty HOME and
`CI_THREADS=4`, CI passed in 12.4 minutes while another flow run used 14
threads beside it: `make ci-flow` took 12.4 minutes (synthesis 5.8) and the
test command 7.1. On a clean clone of commit b6cd396 with `CI_THREADS=12` and the machine otherwise idle, CI passed in 11.2 minutes (`make ci-flow` 11.2, the test command 3.7). Commit 7242668 took 30.6 minutes; the supply checks that the
grid and global placement stages ran on one thread were what it lost. On a clean clone of commit dc67f78, with the survivor checks in the test
command, an empty HOME and `CI_THREADS=14`, CI passed in 7.7 minutes (`make
ci-flow` 464 s, the test command 194 s). On a clean clone of commit aafff6b, the
release 1.2 commit, with `CI_THREADS=6` while the release run's cell ECO used
14 threads, CI passed in 11.1 minutes (`make ci-flow` 668 s, the test
command 373 s). On a clean clone of commit 803dd1d, the release 1.3 commit, with an
empty HOME and `CI_THREADS=14` on an otherwise idle machine, CI passed in
10.1 minutes (`make ci-flow` 594 s, the test command 246 s).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, top `sbm` |
| `views/` | the simulation model of the horizon SRAM, which the kit lacks |
| `tb/` | the self-checking testbench, the premise checkers of the surviving mutants, and bench models of the kit SRAMs and clock gate |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases (see its README) |
| `flow/` | synthesis settings, constraints by mode and the flow stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, verification plan, review table and integration notes |
| `runs/` | the run table, run records and layout pictures |
