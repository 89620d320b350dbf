# oatmeal-VQA

oatmeal-VQA is the no-reference video quality scorer of a decode pipe. It takes
32x32 luma patches of decoded frames over a 128-bit AXI4-Stream, scores each
with a quantized convolutional network on an output-stationary systolic array
of 8 rows by `COLUMNS` = 8 columns of INT8 x INT8 multiply-accumulates, and
sends one saliency-weighted window score per frame to rate control over a
64-bit AXI4-Stream. It is one flat ASAP7 block, `oatmeal_vqa`, with 15 SRAM
macros, a core clock of 1.485 GHz and an APB clock of 200 MHz.

![layout](doc/layout.png)

## Status

Release 1.3 is the block's next revision. It has release 1.2's function in its
RTL: a window whose saliency weights sum to zero and that keeps results scores
the unweighted mean of their scores with ZERO set (ECO 1, *oatmeal-VQA
specification*, section Output pool). `rtl/` and `tb/` are release 1.1's files
with ECO 1's RTL and bench changes, as the specification's locked files give
them. The layout was built afresh and holds 966 spare cells in 46 clusters,
placed and tied off so that a later change can be made in metal alone
(specification, section Spare cells). The picture above draws them
in light blue.

Release 1.3 is commit `db31390`. On a clean checkout of it with eight
threads, run r10 ran `make final` (5 min 39 s), which rebuilt r9's layout byte
for byte, then `make signoff SIGNOFF_FLAGS=--release` (59 min 54 s):
**SIGNOFF PASS** under the release bars, 29 checks passed and five had nothing
to judge (frozen, antenna, rebuilt, levels, faults), the record check compared
21 figures with `runs/signoff.csv` and passed, and every project check passed,
the spare check among them, with every table in `runs/` written again byte for
byte. `make views` then built and checked every hand-off view (9 min 22 s).
The commits after `db31390` change only documents and records.

The figures below come from run r9, which ran `make signoff
SIGNOFF_FLAGS=--record` on commit `a28f777` (about 54 minutes for the sign-off
and 59 with the project checks, eight threads): **SIGNOFF PASS**, 28 checks
passed and six had nothing to judge (frozen, antenna, rebuilt, levels,
faults, record), and every project check passed.

An earlier build of release 1.3, commit `adae6dd` (runs r7 and r8), passed
sign-off under the release bars with two of its targets open (placed cells
and `clk` tree buffers); its landing then failed in CI on a full disk, not on
a check. The clock tree work since (runs t7 to t14 in `runs/runs.rst`) met
both targets: each processing element's two clock gates now share a leaf,
the tree aims at a 75 ps register clock slew, the skew trim reaches clock
gates, and the routed repairs time port budgets 12 ps tighter
(`runs/release_1_3.rst`, section Closure).

| Release | Commit | Verdict | Setup / hold (ps) | Power, all / logic and clock (mW) | Placed cells | Record |
|---|---|---|---|---|---|---|
| 1.0 | `2109acf` | SIGNOFF PASS, release bars | +14.3 / +11.7 | 69.2 / 19.12 | 85,573 | `runs/release_1_0.rst` |
| 1.1 | `37cd430` | SIGNOFF PASS, release bars | +7.9 / +12.2 | 67.1 / 16.99 | 74,756 | `runs/release_1_1.rst` |
| 1.2 | `21f81ea` | SIGNOFF PASS, release bars, both configurations | +7.9 / +12.9 | 67.1 / 16.99 | 74,842 | `runs/release_1_2.rst` |
| 1.3 | `db31390` | SIGNOFF PASS, release bars | +7.5 / +12.4 | 66.5 / 16.48 | 75,938 with 966 spares | `runs/release_1_3.rst` |

Every release stays buildable from its commit: check it out and run `make
final` (release 1.2 also needs `make eco-source eco-synth eco`, as its README
says). Release 1.2's ECO patches, configuration and stage scripts left the head
with release 1.3, since their start, release 1.1's routed layout, is no longer
what the head builds.

Targets of release 1.3, from run r9:

| Figure | Release 1.2 | Target | Release 1.3 | Source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, release bars, both configurations | SIGNOFF PASS under the release bars, every project check, `make views` checked | SIGNOFF PASS under the release bars, 29 passed, record 21 of 21; every project check; views checked | r10 |
| function | ECO patches on release 1.1's files | `rtl/` and `tb/` equal the lock; every bench run passes | lock passes; bench 16 of 16 with `+test=zero_mean` and `+test=zero_cycles` | sign-off |
| cycles per patch | 5,177; zero-weight run 5,450 | the same, within 8,192 | 5,177; 5,450 | sign-off `goals` |
| equivalence of the final netlist with the RTL | proved | proved with the spares in place | `equiv` and `rtl` passed with no entry for the spares; the project's proof passed | sign-off, `make equiv` |
| spare cells | none | about 1 to 2% of placed standard cells, the whole mix in every cluster | 966 (1.27%) in 46 clusters of 21 | `runs/spare_cells.csv` |
| reach | none | logic outside the SRAM channels within 25 um; ECO 1's needs and 2 flip-flops within 15 um of the pool's control registers | worst 23.6 um; every kind met, 12 flip-flops | `runs/spare_reach.csv` |
| spares intact at GDS | none | every planned spare in place, connected as its kind requires | the spare check holds on the final database and netlist | `make spare-check` |
| placed standard cells, spares apart | 74,842 | at most 76,000 | 74,972 (77,326 in r7) | `runs/cell_figures.csv` |
| worst setup / hold | +7.9 / +12.9 ps | not negative | +7.5 / +12.4 ps | sign-off |
| logic and clock power, workload, TT | 16.99 mW | at most 17.2 mW, spares reported | 16.48 mW, spares 0.012 mW | sign-off, `runs/power_groups.csv` |
| clock network power; `clk` buffers | 5.33 mW; 923 | at most 5.6 mW; at most 1,000 | 4.76 mW; 781 (1,077 in r7) | `runs/power_groups.csv`, `runs/clock_tree.csv` |
| register clock skew on `clk` | 30.4 ps | within 30 ps | 26.4 ps | sign-off |
| SLVT share | 5.7% | at most 7% | 3.9% | SLVT check |
| hold buffers to scan inputs only; delay cells outside hold | 319; 0 | at most 1,000; 0 | 280; 0 | `runs/cell_figures.csv` |
| flip-flops held at a constant | 2, listed | each listed, spares as spares | 2 listed; 46 spare flip-flops apart | `runs/cell_figures.csv` |
| drain stage spread | 31.4 ps | within 70 ps | 28.9 ps | `runs/stage_slack.csv` |
| static IR drop | 1.13% | within 3% per rail | VDD 1.14%, VSS 1.06% | sign-off |
| coverage; mutants | 99.2% / 98.4%; 27 of 30, 18 of 20 | the bars; survivors answered | 99.25% / 98.43%; 27 of 30, 18 of 20 | sign-off, `runs/mutants.rst` |
| outline, pins, constraints, floorplan | release 1.1's | unchanged; die area goal passes | unchanged; goal passed | sign-off `goals` |
| CI | 21 steps, about 27 min | spare check and faults in, about 30 min | 14 steps and a free-space check, about 28 min with four threads beside the release run | `.ci/run` |

The specification's targets, measured on release 1.3 in run r9:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.485 GHz (673.4 ps) at SS, 0.63 V, 100 C | setup +7.5 ps, hold +12.4 ps, both modes, SS/TT/FF | r9 |
| APB clock | 200 MHz, asynchronous | met; every crossing verified under its scheme, none under `other` | r9 |
| Uncertainty | 20 ps setup, 8 ps hold | in both SDCs | r9 (sdc) |
| Port budgets | 300 ps in, 270 ps out on streams; 2.5 ns APB | met from the mean clock arrival; port-register skew on `clk` 9.1 ps in `func` (limit 33.7) | r9 |
| Cycles per patch | 65,536 / COLUMNS (8,192 at 8) | 5,177 at 8 columns; zero-weight run 5,450 | bench, r9 |
| Cells | about 80,000 | 67,620 synthesized, 75,938 placed with 966 spares | r9 |
| SLVT share | at most 28% | 3.9% of placed cells | project checks, r9 |
| Static IR drop | 3% per rail | VDD 1.14%, VSS 1.06% (SRAMs at 3 mW each, estimate) | r9 |
| Outline | L-shaped, fixed at RTL freeze | die 246.240 x 209.520 um, notch from (125.280, 106.920), fixed in the floorplan settings and held by the design check and the limits | r9 |
| Drain latency | at most 11 cycles | 7 | specification, RTL assertion |
| Drain stage balance | worst slacks within 70 ps | spread 28.9 ps | `runs/stage_slack.csv` |
| Clock tree | skew within 30 ps | 26.4 ps at the registers, 46.5 ps of clock-pin slew at TT (sign-off's bound 60) | r9 |
| Scan | 16 chains, balanced per clock | 15 `clk` chains of 1,124 or 1,125 with the spare flip-flops, one `pclk` chain of 93 | design check, scan shift simulation |
| Routing | M1 to M7, M8/M9 power | signals M2 to M7, 0 router violations | r9, route gate |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.25%, 98.43%; 27 of 30, 18 of 20 | r9 |
| Equivalence | routed netlist equal to the RTL | proved (synthesized netlist; final netlist in two jobs for its clones) | project checks, r9 |

## Closed and open

Closed on the release 1.3 layout (r9, and r10 under the release bars):
function (bench with the zero-weight runs, coverage, mutants, gate
simulation), logic (equivalence and RTL checks of sign-off with the spares in
place, structure, crossings), timing in `func` and `shift` at SS, TT and FF
with extracted parasitics and 5% OCV, clocks, electrical rules, placement,
routing, grid, power, IR drop, DRC and LVS; the goals, among them logic and
clock power and the zero-weight cycles; and the project's checks: spare
check with its three planted faults, drain stage balance, clone record, clock
reports, SLVT share, floorplan and scan design check, scan shift simulation,
four-state reset simulation, counter proof, result ring and array enable
checks, equivalence of the synthesized and routed netlists with the RTL, and
the views check (r10). The register clock skew is within the tree's 30 ps bound
(26.4 ps), the placed cells without spares (74,972) and the `clk` tree
buffers (781) are within their targets, and two make calls at once in one build folder no longer
collide (`runs/release_1_3.rst`, section Concurrent make calls).
`signoff/pending` holds no row.

Open:

- The block is smaller than the specification's estimate of about 80,000
  cells: 67,620 synthesized at `COLUMNS` = 8. The 10 columns whose count
  comes nearest 80,000 were not built, because no legal layer is wider than
  eight pixels and tiles never cross a row, so columns 8 and 9 would never
  hold a pixel (`runs/synthesis_first.rst`).
- SRAM timing and power rest on the kit's typical-only views and the 3 mW
  estimate for each macro, so those figures are estimates. No chip-level
  router or flat chip timing has used the hand-off views.

Known weaknesses, none of which fails a check:

- The routed repairs time late port budgets 12 ps tighter, a margin taken
  from one port path that sign-off read 11.6 ps below the flow's timer
  (t13); sign-off read +7.5 ps on this layout, but no bound on that
  difference is claimed for other layouts.
- The locked testbench, as ECO 1's bench patch left it, reads its test cases
  from `build/eco1/src/tests/cases` unless told otherwise, so every bench run
  in `design.json` and the inside checks pass `+cases=tests/cases`.
- The build folder's lock covers the flow stages only: a call that reads the
  final database (sign-off, views) is not stopped while another call rebuilds
  it.
- Five mutants survive sign-off's own mutant check, which passes both bars.
  They are answered in `runs/mutants.rst`: two are caught by the project's
  checks inside the design, one by the counter proof, and two change no
  output.
- The equivalence of the routed netlist rests on a reset of 16 rounds of both
  clocks before the comparison starts, within the interface's 100 ns minimum,
  because a register clone may power up unlike its origin (`tools/README.rst`).
  Sign-off's `rtl` check rests 801 of 52,157 compare points, the multipliers'
  products, on random cycles.
- The tree builder's result moves by hundreds of buffers with small changes
  of placement or settings (851 to 1,270 at the tree stage on placements of
  the same netlist; 781 to 1,035 between slew aims of 60 and 75 ps on one
  placement, `runs/release_1_3.rst`), so the tree is judged on each layout
  anew, and a change before the tree may take the count past 1,000 again.
- The locked limits set `cells` to 160,000. That figure is the ceiling of
  sign-off's size check, set at twice the block's estimate because synthesis
  settings alone move the count by half, and it is not the size target.

RTL freeze: the RTL was frozen at commit `ceae3ce`, with the outline above and
63.0% starting utilization over the L-shaped core of three quarters of
120.960 x 102.600 um (37,231.5 um2). Three RTL changes followed. In `179bade`,
for a reason from the sign-off crossing report, the core reset synchronizer's
scan bypass became a kept and-or cell, because synthesis had built it with a
redundant term that kept `rst_n` connected to the reset tree. In `709d53b`,
for a reason from the cell record of release 1.0, the reserved bits of the
layer descriptors and of the score word lost their registers, which had been
held at 0 by 503 tie cells. In `50b67c3`, ECO 1 of release 1.2 entered the
pool's RTL and the bench (specification, section Output pool). `rtl/` and `tb/`
are locked at these files. The block has one level, so flat timing across a
hierarchy does not arise.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the spare cells.
- `doc/interface.rst`: ports, registers, packet and score formats, resets.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: notes for chip integration, the hand-off views, and where the cells, the clock and the spares go.
- `runs/`: the run table (`runs/runs.rst`), a record of each run that decided
  something and of each release, and the tables of the release layout
  (`runs/tables.rst`), among them the spare cells (`runs/spare_cells.csv`,
  `runs/spare_reach.csv`). `runs/eco1/` holds release 1.2's ECO tables.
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
| `make ci` | model self-checks; the counter proof; the result ring and array enable checks; sign-off's lock, design, bench and mutant checks; the flow to the final database and GDS; early sign-off on the placed design; the floorplan and scan target check; the route gate; the checks' planted faults; the four-state reset and scan shift simulations; equivalence of the routed netlist with the RTL; the spare check and its planted faults |
| `make final` | synthesis to merged GDS in `build/oatmeal_vqa/` |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` of `signoff/oatmeal_vqa.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that record |
| `make spare-check` | the spare check on the final layout, writing `runs/spare_cells.csv` and `runs/spare_reach.csv` |
| `make spare-faults` | the spare check seen failing on a spare moved, a spare gate with a loaded output and a spare removed |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, standalone SDCs of both modes per corner, each checked |
| `make views-faults` | the views check seen failing on standalone constraints with one port delay moved |
| `make pictures` | `doc/layout.png` and `doc/layout_clock.png` from the final layout |
| `sim/regress.sh` | every bench run in both simulators at 3, 8 and 10 columns |
