# Esterhazy-SBM

Esterhazy-SBM is the subblock merge and affine motion unit of an 8K television
video decoder. It sits between the syntax decoder and motion compensation. For
every subblock merge CU it builds the five-entry candidate list of ITU-T H.266
(SbTMVP, inherited and constructed affine candidates, zero fill) and expands
the chosen model into 4x4 subblock vectors with the standard's bandwidth
fallback. Affine AMVP CUs use only the expansion. The block is one flat ASAP7
macro, `sbm`, with seven fakeram SRAMs, clocked at 900 MHz.

![routed block, run 17](runs/sbm_routed.png)

**Release 1.2 is commit aafff6b, signed off by run 20**
(`runs/020-release-1.2.rst`). `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of that commit with an empty build folder, on a machine with
47 GiB of memory and no swap file, ran every stage from synthesis to the GDS
and the sign-off in one invocation (2 h 51 min). The floorplan, slice, design
report, clock report, scan shift and four-state checks passed on its final
database, the recording sign-off run ended `SIGNOFF PASS sbm` (28 groups
passed, six not applicable), and `signoff run --release` on the same build
ended `SIGNOFF PASS sbm` (29 passed) with the locked limits present.
Run 20 rebuilt run 19's block file for file: the final
netlist and DEF are equal as written, and the SPEF and GDS equal without the
writers' dates (`make views-hashes`), so every figure of runs 17 to 19 below
holds for the release. Hold at FF is met by 0.24 ps only, at an input port
path.

**The main line's block is not signed off.** Its RTL mends six faults at
the ports that release 1.2's block has: tiled CTU orders hung the temporal
unit, collocated entries sent while `CONTROL.enable` was 0 were dropped, an
8,192-wide picture with 32x32 CTUs hung at its second CTU row, a late field
of an ended picture of the same parity was used by the next picture, a P
slice with its collocated picture in L1 got the wrong `tempMv`, and SbTMVP
CUs expanded slower than one 8x8 block a cycle (287 cycles for a 128x128
CU, now 255). The testbench's `temporal` and `sbtmvp128` runs failed on
release 1.2's RTL and pass now. Run 24
(`runs/024-frozen-outline-clock-slew.rst`), the release attempt of commit
c4d869c, built every stage to the GDS in one invocation from an empty build folder in the outline frozen with the RTL,
204.066 x 306.180 um, with release 1.2's pins and straps (starting
utilization 53.56%), and its sign-off passed every group but `clocks`:
setup +20.2 ps at SS, hold +4.3 ps at FF, die 62,481 um2, but seven
register clock pins on one leaf net read up to 65.9 ps of clock slew at TT,
over the specification's 60 ps. The clock tree stage had not split that
74 um leaf, because a dummy load on it made it count as a branch; commit
06e2b66 mends that rule, and a trial of it from run 24's placement to
global routing split the leaf, left no leaf whose registers span over
59.8 um, and read setup +7.5 ps at SS and no overflow. The mended flow has not yet been
routed and signed off, so release 1.3 is not cut. Run 23
(`runs/023-rtl-repairs-outline.rst`), the attempt before, failed only on
its die area, because the floorplan had then sized the outline again from
the netlist.

Release 1.2 changes only the hand-off views against release 1.1 (commit
761d550, run 18). Do not use release 1.1's timing models: they count the
10 fF output load twice and give hold the late clock-to-output delays, up to
306.5 ps too late at SS (`runs/019-views-check.rst`), and its one SDC a mode
names a reference register that sign-off used at no corner. Release 1.2
writes late and early timing models, and each mode's constraints once for
each corner (`sbm_func_ss.sdc` and so on). `make views` checks the models
against flat timing at every port, the abstract against the DEF and GDS,
and each constraint file against the flow's constraints on the flat block,
and `make views-selftest` sees each check fail on faulty copies.
All three checks and the self-test passed on run 20's views.
Release 1.0 (commit 7c58130, run 14) was not signed off.

Each figure below names the run that first measured it. Run 20 measured
again every figure that its stage logs, own checks and sign-off report hold,
and each was the same; the run time, the router's memory and DRC are given
for run 20. The hold buffer classes (`scripts/hold_buffer_classes.tcl`) were
not counted again on run 20's final netlist, which equals that of runs 17 to 19.
The table is of release 1.2's block, whose RTL lacks the repairs above;
only the SbTMVP row is measured on the main line's RTL. Run 24's record
compares its sign-off figures with release 1.2's.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, WNS >= 0 | setup met in both modes at SS, TT and FF, +12.4 ps worst at SS | run 17 final, sign-off `slack` |
| hold at SS, TT and FF | >= 0 | met in both modes: +0.24 ps at FF (`cmd_data[2]` to the command skid buffer), +4.5 ps at TT, +8.0 ps at SS | run 17 final, sign-off `slack` |
| hold in scan mode at the reset pins | >= 0 | met: +18.7 ps at `u_core_reset/stage1_q` in the flow's report (run 12: -88.6 ps at SS) | run 17, sign-off `slack` and `6_4_eco_cells.log` |
| setup at placement | WNS no worse than about -55 ps | +18.8 ps | run 17, `4_place.log` |
| hold buffers and `clk` skew | reduced at their cause | 5,512 hold buffers (run 14: 5,060; run 12: 10,935): 1,443 on scan shift paths (run 12: 7,364), 1,364 functional `clk` to `clk`, 875 `reg_clk` to `clk`, 1,233 from input ports, 590 serving several classes, none in front of an SRAM input; `clk` spreads 74.5 ps at SS and 65.9 ps at FF over the whole tree (run 14: 96.1 and 80.8 ps) | run 17 final, `scripts/hold_buffer_classes.tcl`, `scripts/report_clock.tcl` |
| SRAM clocks ahead of the registers | at most 150 ps at SS, 36 to 140 ps at FF (`doc/plan.rst`) | 83.3 to 97.1 ps at SS, 45.8 to 61.1 ps at FF, all 14 checks pass; no hold buffer in front of an SRAM input (run 12: 228) | run 17 final, `scripts/report_clock.tcl` |
| `reg_clk` tree balanced against `clk` | balanced | `reg_clk` mean 402.4 ps within `clk`'s 340.0 to 414.5 ps at SS, 242.2 ps within 212.7 to 278.6 ps at FF | run 17 final, `scripts/report_clock.tcl` |
| clock slew at TT | at most 60 ps | 55.4 ps worst (`u_temporal/st_cur_diff0[6]`), 0 of 18,994 register clock pins over (run 14: 93.3 ps) | run 17 final, sign-off `clocks` |
| sustained 8x8 subblock merge CUs | at most 16.0 cycles a CU | 14.73 | run 17, bench `workload` |
| 128x128 affine CU | 1,024/`LANES` = 256 cycles | 255 | run 17, bench `affine128` |
| 128x128 SbTMVP CU | 1,024/`LANES` = 256 cycles | 255 on the main line's RTL (release 1.2's RTL: 287); the bench also holds 64x64 and 32x32 SbTMVP CUs to 64 and 16 cycles | runs 23 and 24, sign-off `goals` (commits e8155c3 and c4d869c) |
| SLVT share | at most 35% of cells | 19.24% of logic cells | run 17 final, `scripts/report_design.tcl` |
| outline | 1.5 times as tall as wide, at most 62,500 um2 | 204.066 x 306.180 um (1.5004, 62,481 um2) | run 17, `scripts/report_design.tcl`, sign-off `goals` |
| starting utilization | 53% after the scan swap | 52.99% | run 17, `scripts/report_design.tcl` |
| signal layers | M1 to M7, supply on M8 and M9 | no overflow on M2 to M7, clock nets on M4 to M7, no net above M7 | run 17, `6_1_global_route.log`, sign-off `routing` |
| slice check | every sliced flop in its column, east pins in slice order | PASS on the final block and on the hand-off DEF (2,148 sliced flops, 668 pins) | run 17 final, `scripts/check_slices.tcl`, `make views` |
| scan chains | 16 chains stitched by location | 18,990 scan flops in 16 chains of 1,185 to 1,206; the shift simulation passes through all 16 on the final netlist | run 17 final, `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py` |
| four-state reset | no control output unknown after reset | PASS on the final netlist | run 17 final, `scripts/four_state_sim.py` |
| cells | about 145,000 synthesized (the customer's estimate was about 50,000), at most 290,000 | 143,586 after synthesis, 149,913 logic cells placed before fill | run 17, sign-off `size` |
| detailed routing | no router markers | 0 after five iterations (35,936, 3,493, 1,773, 64, 0), 42 min at 14 threads; the cell ECO's 112 nets routed to 0 markers, every other net's wires unchanged | run 20 (run 17: 40 min) |
| run time of `make signoff` | well inside a session, about 5 h | 2 h 21 min of stages from an empty build folder to the GDS (8,478 s), and 29 min of sign-off beside the own checks: 2 h 51 min in all, a CI run sharing the cores during the cell ECO | run 20, `build/flow/stage_times.log` |
| router memory | under 40 GB with no swap | 37.5 GiB (39,310,884 kB; the router's own peak 38,390 MB) at 14 threads with no swap file, which is 40.3 GB in decimal units, 0.3 GB over in those units (run 17: 37.0 GiB, 39.8 GB); the cell ECO's window routes 18.1 GiB. Run 16: 47.7 GB with a swap file | run 20, `6_2_route.log`, `stage_times.log` |
| logic and gate simulation | equivalence, RTL comparison, structure, crossings, gate simulation pass | all pass on the final netlist | run 17 final, sign-off |
| electrical | slew, capacitance and fanout within limits | PASS: no pin over 0.32 ns at any corner (worst 0.317 ns at SS) | run 17 final, sign-off `electrical` |
| static IR drop | within 3% per rail | VDD 2.12%, VSS 2.38%, supplies ideal at the M9 pins | run 17 final, sign-off `ir` |
| DRC | clean | sign-off `drc` passes on its draw of 131 of 651 windows and on eight more draws (seeds 5 to 12), 443 windows in all; 36,067 to 39,167 markers a draw in 17 rules that the command does not judge | run 20 final |
| LVS | clean | sign-off `lvs` passes; the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted | run 17 final |
| antennas | clean | 0 violations after detailed routing; the kit has no antenna rules, so sign-off's `antenna` is not applicable | run 17 |
| testbench | passes | 14 of 14 bench items | run 17, sign-off `bench` |
| coverage | 90% lines and branches | 99.6% lines (2,486 of 2,496) and 98.7% branches (1,539 of 1,559) | run 17, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 caught (one set aside), 18 of 20 control caught (one more proved equivalent) | run 17, sign-off `mutants` |

The bench, coverage and mutant figures come from the sign-off run of run 17
on RTL commit 3f3a968 (with the `LANES` check of 6ca399b); the own checks
ran beside it (`make signoff`). Every figure that rests on the SRAMs is an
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
On the main line's RTL a 128x128 subblock merge CU that takes the SbTMVP
candidate also takes 255 (`bench_sbtmvp128_cycles`), so every CU type
expands at one 8x8 block a cycle with four lanes.
An 8K picture at 60 frames/s has 2,025 CTUs of 128x128, so at 900 MHz each
CTU may take 7,407 cycles. A CTU of 256 such 8x8 CUs takes about 3,771
cycles (51% of the budget), and a 128x128 affine CU 255 (3.4%). The block
draws 66.9 mW at TT at the sustained workload (sign-off `power`, run 17
final, as in run 14; an estimate because the SRAMs' power comes from their typical views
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
clock report, scan shift and four-state simulations), CI, and `SIGNOFF PASS
sbm` on runs 17 to 20, among them run 18 (release 1.1) and run 20 (release 1.2).

Open (`signoff/pending` holds two rows, `views` and `layout`; every figure
is from run 20 unless another run is named):

- The main line's RTL, which mends six faults at the ports, has no signed-off
  layout (the `layout` row). Run 24's sign-off, in the frozen outline,
  failed only on clock slew at TT: 65.9 ps at seven register clock pins of
  one leaf that the tree stage had not split, against 60 ps. Commit 06e2b66
  mends the rule that missed it; that flow has been run only to global
  routing. Release 1.2's macro has the six faults.
- In the frozen outline the repaired RTL starts at 53.56% utilization, 0.56
  points over the 53% that sized the outline at RTL freeze, because the
  specification's die area joined the limits at the freeze and the repairs
  came after it.
- No sign-off item judges the hand-off views: `signoff` 1.6d judges a
  block's Liberty and LEF only at a top that uses it as a macro, and this
  project has no top (a `tool:` row of `signoff/pending`, tried again for
  release 1.2). `make views` checks them itself and passed on run 20: the
  timing models against flat timing at every port at SS, TT and FF, the
  abstract against the DEF and GDS, and each mode's constraints of each
  corner against the flow's constraints at every port, register input and
  clock. No check judges the models under other loads and slews than the
  check's, or the GDS's drawn geometry against the DEF beyond the pins and
  the outline. The late models stay optimistic at outputs by what the load
  adds to the port wire, up to 6.4 ps at `scan_out[0]` with 10 fF. The mode
  constraint check compares worst slacks and disabled arcs, not every path.
- Hold at FF is met by 0.24 ps at the `cmd_data[2]` input path, where the
  flow's own extracted timing read +0.6 ps; a change anywhere in the flow
  can turn it. The cell ECO's hold margin came down from 5 ps to 3.5 ps to
  stay within its cap of 60 endpoints.
- The hold repair after the clock tree stops at -29.9 ps at FF
  (`RSZ-0064`) in release 1.2's run; the repair on routed estimates then
  meets its margin. On the main line's RTL it ends at +5.0 ps (run 23) and
  +4.1 ps (run 24).
- The router peaked at 37.5 GiB, which is 40.3 GB in decimal units, 0.3 GB
  over the 40 GB target in those units (run 17: 39.8 GB). Why its workers
  hold 15 GB more on the routed flow's global route than on a global route
  of the placement without a clock tree was not found
  (`runs/017-router-memory.rst`). On the main line's RTL it
  peaked at 39,639,144 kB (40.6 GB) in run 23 and 39,844,964 kB (40.8 GB)
  in run 24. A window route of the cell ECO over a few hundred nets takes
  18 to 26 minutes, mostly in the router's first iterations over the whole
  die, at up to 34.0 GB (run 23); run 24's first pass needed three such
  routes (5,299 s in all, 32.5 GB peak), and its second pass two routes of
  14 and 16 nets at about 8 GB.
- Sign-off judges clock slew at register clock pins only. In run 24 a
  timing session at TT read 108.7 and 71.2 ps at the clock pins of two
  clock gates on `clknet_leaf_13_clk`; they are not mended.
- In run 24, 79 hold buffers stand directly in front of 79 of the 1,476
  SRAM inputs (run 23: none), where the SRAM clocks lead the registers' mean
  by as little as 38.0 ps at FF.
- `LANES` of 5 and 6, which the specification allows, stop elaboration.
- DRC: the sign-off draw and eight more (seeds 5 to 12) of the release GDS
  passed and cover 443 of the die's 651 windows of 10 um; the other 208 were
  not checked (`runs/020-release-1.2.rst`, `scripts/drc_windows.py`).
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
command 373 s).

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
