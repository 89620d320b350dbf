# oatmeal-VQA

oatmeal-VQA is the no-reference video quality scorer of a decode pipe. It takes
32x32 luma patches of decoded frames over a 128-bit AXI4-Stream, scores each
with a quantized convolutional network on an output-stationary systolic array
of 8 rows by `COLUMNS` = 8 columns of INT8 x INT8 multiply-accumulates, and
sends one saliency-weighted window score per frame to rate control over a
64-bit AXI4-Stream. It is one flat ASAP7 block, `oatmeal_vqa`, with 15 SRAM
macros and an APB clock of 200 MHz, sold in two speed grades from one layout:
a core clock of 1.485 GHz, the specification's, and 1.6 GHz.

![layout](doc/layout.png)

## Status

Release 1.5 is one new layout, built for 1.6 GHz (625 ps) and signed off at
both grades on the same netlist, DEF and GDS: `signoff/oatmeal_vqa_1600.toml`
at 1.6 GHz and `signoff/oatmeal_vqa.toml` at 1.485 GHz. It has release 1.4's
function cycle for cycle: ECO 2 (CONTROL.WEIGHTED_ONLY) is in `rtl/`, `tb/`
and `model/`, a patch takes 5,177 cycles at either grade, and the 1.6 GHz
grade scores 309,059 patches per second against 286,846. The two grades'
functional constraints differ only in the core period (`make sdc-grades`).
One RTL change closed the input port path into the intake's skid entry gates
at 625 ps, with the same behaviour at the ports (`runs/release_1_5.rst`,
RTL changes).

Release 1.5 is commit `cf771c1`. On a clean checkout of it with eight
threads, release run r14 passed `signoff lock`, ran `make final` (7 min 59 s),
which rebuilt record run r13's layout byte for byte, then the two sign-off
configurations under the release bars (the steps of `make signoff
SIGNOFF_FLAGS=--release`, run side by side, 59 min 48 s): **SIGNOFF PASS**
for `signoff/oatmeal_vqa_1600.toml` at 1.6 GHz and for
`signoff/oatmeal_vqa.toml` at 1.485 GHz, 29 passed each, record 22 of 22
each against r13. Every project check then passed once on the layout (6 min
11 s), with every table in `runs/` written again byte for byte, and `make views` built and
checked every hand-off view of both grades (12 min 56 s).
The new layout therefore is the signed-off part at both grades. One target
is not met: register clock skew on `clk` is 30.6 ps against 30 ps (Closed
and open). The commits after `cf771c1` change only documents, records and
CI's function step, which runs sign-off's coverage check as well; the CI
figures come from a dry run of `83a0084` (`runs/ci.rst`).

| Release | Commit | Verdict | Setup / hold (ps) | Power, all / logic and clock (mW) | Placed cells | Record |
|---|---|---|---|---|---|---|
| 1.0 | `2109acf` | SIGNOFF PASS, release bars | +14.3 / +11.7 | 69.2 / 19.12 | 85,573 | `runs/release_1_0.rst` |
| 1.1 | `37cd430` | SIGNOFF PASS, release bars | +7.9 / +12.2 | 67.1 / 16.99 | 74,756 | `runs/release_1_1.rst` |
| 1.2 | `21f81ea` | SIGNOFF PASS, release bars, both configurations | +7.9 / +12.9 | 67.1 / 16.99 | 74,842 | `runs/release_1_2.rst` |
| 1.3 | `db31390` | SIGNOFF PASS, release bars | +7.5 / +12.4 | 66.5 / 16.48 | 75,938 with 966 spares | `runs/release_1_3.rst` |
| 1.4 | `2a307d9` | SIGNOFF PASS, release bars, both configurations | +7.4 / +12.4 | 66.6 / 16.48 | 75,938, 12 spares in use | `runs/release_1_4.rst` |
| 1.5 | `cf771c1` | SIGNOFF PASS, release bars, both grades on one layout | 1.6 GHz: +3.7 / +4.9; 1.485 GHz: +52.1 / +4.9 | 1.6 GHz: 71.2 / 17.44; 1.485 GHz: 66.8 / 16.71 | 78,651 with 966 spares | `runs/release_1_5.rst` |

Every release stays buildable from its commit: check it out and run `make
final` (release 1.2 also needs `make eco-source eco-synth eco`, and release
1.4 `make eco`, with `make eco-source eco-synth` for its sign-off).

Targets of release 1.5, from record run r13 and release run r14 on the one
layout (sign-off figures unless named):

| Figure | Release 1.4 | Target | Release 1.5 |
|---|---|---|---|
| sign-off | SIGNOFF PASS under the release bars (base and ECO configurations) | SIGNOFF PASS under the release bars for `oatmeal_vqa` and `oatmeal_vqa_1600` on the one layout; every project check; views built and checked | SIGNOFF PASS under the release bars for both (29 passed, record 22 of 22 each); every project check; views of both grades built and checked |
| worst setup / hold, SS, TT, FF, every mode | +7.4 / +12.4 ps at 673.4 ps | not negative at 625.0 and 673.4 ps; worst path of each class at 625.0 ps | +3.7 / +4.9 ps at 625.0 ps; +52.1 / +4.9 ps at 673.4 ps; classes in `runs/path_classes.csv` |
| logic and clock power, workload, TT | 16.48 mW at 1.485 GHz | at most 17.2 mW at 1.485 GHz, 18.5 mW at 1.6 GHz | 16.709 mW; 17.435 mW |
| clock network power, TT | 4.76 mW | at most 6.0 mW at 1.6 GHz | 5.27 mW at 1.6 GHz (5.00 at 1.485 GHz) |
| SLVT share, with LVT | 3.9% | at most 28% | 4.8% SLVT, 14.3% LVT |
| placed cells without spares | 74,972 | at most 78,000 | 77,685 |
| hold buffers on scan paths only | 280 | at most 1,000 | 55 (of 4,543) |
| register clock skew on `clk` | 26.4 ps | within 30 ps | **30.6 ps, not met** (open below) |
| IR drop per rail | 1.14% | within 3% at 1.6 GHz, SRAMs at 3.24 mW | VDD 1.21%, VSS 1.16% |
| drain stage spread | 29.1 ps | within 70 ps at 1.6 GHz | 10.6 ps (stages +10.7 to +21.3 ps) |
| cycles per patch | 5,177; 5,450; 5,299 | unchanged | 5,177; 5,450; 5,299 at both grades |
| patches per second | 286,846 at 1.485 GHz | 309,059 at 1.6 GHz | 309,059 at 1.6 GHz |
| spares | 966 in 46 clusters, 12 in use | about as many, reach within 25 um, control flip-flops on ungated leaves | 966 in 46 clusters; reach 24.11 um; 15 control flip-flops ungated |
| coverage; mutants | 99.25 / 98.43%; 27 of 30, 18 of 20 | the bars; survivors answered | 99.26 / 98.47%; 27 of 30, 18 of 20, the same five survivors |
| CI | 21 steps, 21 to 36 min | within about 30 min with both grades' early sign-off and coverage | 19 of 19 in 21 min 28 s with eight threads on `83a0084`, idle (`runs/ci.rst`) |

The specification's targets on the release 1.5 layout (r13):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.485 GHz (673.4 ps) at SS, 0.63 V, 100 C; also sold at 1.6 GHz (625 ps) | setup +52.1 ps at 673.4 ps and +3.7 ps at 625 ps, hold +4.9 ps, both modes, SS/TT/FF | r13 |
| APB clock | 200 MHz, asynchronous | met; every crossing under its scheme, none under `other` | r13 |
| Uncertainty | 20 ps setup, 8 ps hold | in every SDC | r13 (sdc) |
| Port budgets | 300 ps in, 270 ps out on streams; 2.5 ns APB | met from the mean clock arrival; port-register skew on `clk` 12.3 ps in `func` (limits 33.7 and 31.25 ps) | r13 |
| Cycles per patch | 65,536 / COLUMNS (8,192 at 8) | 5,177 at 8 columns; zero-weight runs 5,450 and 5,299 | bench, r13 |
| Cells | about 80,000 | 68,917 synthesized, 78,651 placed with 966 spares | r13 |
| SLVT share | at most 28% | 4.8% of placed cells | project checks, r13 |
| Static IR drop | 3% per rail | VDD 1.21%, VSS 1.16% at 1.6 GHz; 1.14%, 1.08% at 1.485 GHz (SRAM power estimated) | r13 |
| Outline | L-shaped, fixed at RTL freeze | die 246.240 x 209.520 um, notch from (125.280, 106.920), held by the design check and the limits | r13 |
| Drain latency | at most 11 cycles | 7, which the sequencer's counts assume | specification, RTL assertion |
| Drain stage balance | worst slacks within 70 ps | spread 10.6 ps at 1.6 GHz | `runs/stage_slack.csv` |
| Clock tree | skew within 30 ps | **30.6 ps, not met**; 48.1 ps of clock-pin slew at TT (sign-off's bound 60) | r13 |
| Scan | 16 chains, balanced per clock | 15 `clk` chains of 1,125 with the spare flip-flops, one `pclk` chain of 93 | design check, scan shift simulation |
| Routing | M1 to M7, M8/M9 power | signals M2 to M7, 0 router violations | r13, route gate |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.26%, 98.47%; 27 of 30, 18 of 20 | r13 |
| Equivalence | routed netlist equal to the RTL | proved (synthesized netlist; final netlist with its 61 clones) | project checks, r13 |

## Closed and open

Closed on the release 1.5 layout (record run r13, and r14 under the release
bars): every sign-off check of both configurations on the one layout, among
them the bench with WEIGHTED_ONLY at each grade's period, coverage, mutants
and gate simulation, `equiv` and `rtl`, structure and crossings, timing in
`func` and `shift` at SS, TT and FF, clocks, electrical rules, placement,
routing, grid, power and IR drop at each grade's SRAM power, DRC and LVS, and
the goals (cycles per patch and each grade's logic, clock and clock network
power); every project check once on the layout: spare check with its four
planted faults, drain stage balance and path classes at 1.6 GHz, clone
record, clock reports, SLVT share, floorplan and scan design check, scan
shift simulation, four-state reset simulation, counter and intake proofs,
result ring, array enable and deciding-cycle checks, the grades' constraints
check, equivalence of the synthesized and routed netlists with the RTL, cell
record, clock tree and power groups of both grades; and the views of both
grades. `signoff/pending` holds no row.

Open:

- Register clock skew on `clk` is 30.6 ps at sign-off, over the
  specification's 30 ps tree target, although sign-off's own clock checks
  pass. The routed repairs' skew trim stopped at its round limit at 30.5 ps
  in the flow's timer. Two trials with up to 150 rounds reached 27.0 ps (95
  leaf buffers on LVT) but lost 3 to 7 ps of setup, after the setup repair
  (a8) and before it (a9), so neither was taken (`runs/release_1_5.rst`).
- The input port paths into the skid buffer are the worst at 1.6 GHz: +3.7
  ps at sign-off, where the flow's timer on its own extraction reads about 20
  ps more. The routed repairs time port budgets 12 ps tighter; a 24 ps margin
  (a7) could not be met by the routed repairs, and the threshold stage then let
  every end fall to the worst, because its limit is the scene's worst slack
  when that is under the margin. A limit for each end was written and tried
  on a7 only; it is not in this release.
- Hold is +4.9 ps at FF on the APB write data into the bridge, thinner than
  release 1.4's +12.4 ps, since global routing repairs hold with 5 ps of
  margin (was 15).
- CI passed 19 of 19 in 21 min 28 s with eight threads on `83a0084`, on an
  otherwise idle machine: the function checks of both grades (5 min 36 s,
  coverage 39 s of it), the flow (4 min 39 s) and the two grades' early
  sign-off (6 min 34 s) take most of it. That is one run on one machine, on
  which the flow ran faster than on the machine of earlier dry runs, and CI
  with coverage has not been timed with four threads beside a sign-off run.
- The block is smaller than the specification's estimate of about 80,000
  cells: 68,917 synthesized at `COLUMNS` = 8 (`runs/synthesis_first.rst`).
- SRAM timing and power rest on the kit's typical-only views and the 3 mW
  estimate for each macro at 1.485 GHz (3.24 mW at 1.6 GHz), so those figures
  are estimates. No chip-level router or flat chip timing has used the
  hand-off views.

Known weaknesses, none of which fails a check:

- The ports show the deciding cycle of WEIGHTED_ONLY only to within a cycle.
  `make decide-check` holds it exactly on the RTL, with its planted bypass,
  and does not run on netlists.
- The accepted CONTROL write in the first cycle after a core reset is not
  exercised: every such write in the bench was refused with `apb_pslverr`,
  which the interface allows.
- At 1.6 GHz the APB clock is exactly eight core periods, so each 1.6 GHz
  bench run meets the crossing at one phase, set by its seed; the 1.485 GHz
  runs sweep the phase.
- The locked testbench reads its test cases from `build/eco1/src/tests/cases`
  unless told otherwise, so every bench run in the design files and the
  inside checks pass `+cases=tests/cases`.
- The build folder's lock covers the flow stages only: a call that reads the
  final database (sign-off, views) is not stopped while another call rebuilds
  it.
- Five mutants survive sign-off's own mutant check, which passes both bars
  (27 of 30, 18 of 20). They are the same five as in releases 1.3 and 1.4,
  answered in `runs/mutants.rst`.
- The equivalence of the routed netlist rests on a reset of 16 rounds of both
  clocks before the comparison starts (`tools/README.rst`), and sign-off's
  `rtl` check rests the multipliers' products on random cycles.
- The tree builder's result moves by hundreds of buffers with small changes
  of placement or settings (`runs/release_1_3.rst`), so the tree is judged on
  each layout anew.
- The locked limits set `cells` to 160,000, the ceiling of sign-off's size
  check, not the size target.

RTL freeze: the RTL was frozen at commit `ceae3ce`, with the outline above and
63.0% starting utilization over the L-shaped core of three quarters of
120.960 x 102.600 um (37,231.5 um2). Three RTL changes followed. In `179bade`,
for a reason from the sign-off crossing report, the core reset synchronizer's
scan bypass became a kept and-or cell, because synthesis had built it with a
redundant term that kept `rst_n` connected to the reset tree. In `709d53b`,
for a reason from the cell record of release 1.0, the reserved bits of the
layer descriptors and of the score word lost their registers, which had been
held at 0 by 503 tie cells. In `50b67c3`, ECO 1 of release 1.2 entered the
pool's RTL and the bench (specification, section Output pool). In `e51d6c8`,
ECO 2 of release 1.4 entered the RTL, bench and model, and in `9c6763f`, for
a reason from the 1.6 GHz timing reports, the intake decodes its skid entry
a cycle ahead (`runs/release_1_5.rst`, RTL changes). `tb/`, `model/` and the
SRAM models are locked; the RTL is not. The block has one level, so flat timing across a
hierarchy does not arise.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the spare cells.
- `doc/interface.rst`: ports, registers, packet and score formats, resets.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: notes for chip integration, the hand-off views, and where the cells, the clock and the spares go.
- `runs/`: the run table (`runs/runs.rst`), a record of each run that decided
  something and of each release, and the tables of the release layout
  (`runs/tables.rst`), among them the spare cells (`runs/spare_cells.csv`,
  `runs/spare_reach.csv`). `runs/eco2/` holds release 1.4's ECO 2 layout tables, the
  spares left among them, and `runs/eco1/` release 1.2's.
- `tools/README.rst`: which program runs each step, and their versions.

## Building

The project needs the installed synthesis, layout, simulation and equivalence
programs named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3
and the sign-off command `signoff`, with the ASAP7 platform under `$FLOW_HOME`.
`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files. Flow stages take a lock on the build folder, so a
second make call that would start a stage while another runs one stops with a
message; content stamps are written through private temporary files.

The test command is `make ci`.

| Command | Result |
|---|---|
| `make ci` | model self-checks; the counter and intake proofs; the result ring, array enable and deciding-cycle checks; the check that both grades' constraints, configurations and design files differ only by the period; sign-off's lock, design, bench, coverage and mutant checks at 1.485 GHz, and its lock, design and bench checks at 1.6 GHz; the flow with the 1.6 GHz constraints to the final database and GDS; early sign-off of both grades on the placed design; the floorplan and scan target check; the route gate; the checks' planted faults; the four-state reset and scan shift simulations; equivalence of the routed netlist with the RTL; the spare check and its planted faults |
| `make final` | synthesis to merged GDS in `build/oatmeal_vqa/` |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` of `signoff/oatmeal_vqa.toml` and of `signoff/oatmeal_vqa_1600.toml` on the one layout, one after the other, and the project's own checks once, those whose figures depend on the period at 1.6 GHz; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that record |
| `make project-checks` | every project check once on the final layout, as `make signoff` runs them after sign-off |
| `make decide-check` | the deciding-cycle check of WEIGHTED_ONLY bound into the RTL, and the same check seen failing on a pool that sees a CONTROL write in the cycle it is accepted |
| `make formal-intake` | the proof of the intake's pre-decoded entry enables, and the same proof seen failing with the two next values swapped |
| `make sdc-grades` | the check that the grades' constraints, configurations and design files differ only in the core period, and the same check seen failing on a planted copy |
| `make final-path-classes` | the worst setup path of each class at 1.6 GHz, on the 1.6 GHz sign-off run's parasitics (`runs/path_classes.csv`) |
| `make spare-check` | the spare check on the final layout, writing `runs/spare_cells.csv` and `runs/spare_reach.csv` |
| `make spare-faults` | the spare check seen failing on a spare moved, a spare gate with a loaded output, a spare removed and a control cluster's spare flip-flop under a clock gate |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF (one model for both grades), netlist, SPEF per corner, standalone SDCs of `func` at each grade and of `shift` per corner, each checked |
| `make views-faults` | the views check seen failing on a port delay moved by 0.5 ps, a grade's constraints swapped for the other's and a missing file |
| `make pictures` | `doc/layout.png` and `doc/layout_clock.png` from the final layout |
| `sim/regress.sh` | every bench run in both simulators at 3, 8 and 10 columns |
