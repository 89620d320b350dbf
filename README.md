# oatmeal-VQA

oatmeal-VQA is the no-reference video quality scorer of a decode pipe. It takes
32x32 luma patches of decoded frames over a 128-bit AXI4-Stream, scores each
with a quantized convolutional network on an output-stationary systolic array
of 8 rows by `COLUMNS` = 8 columns of INT8 x INT8 multiply-accumulates, and
sends one saliency-weighted window score per frame to rate control over a
64-bit AXI4-Stream. It is one flat ASAP7 block, `oatmeal_vqa`, with 15 SRAM
macros, a core clock of 1.485 GHz and an APB clock of 200 MHz.

![layout](doc/layout_eco2.png)

## Status

Release 1.4 adds CONTROL bit 1, WEIGHTED_ONLY, with which firmware restores
release 1.1's score (SCORE 0, ZERO set, no second walk) for windows whose kept
results all have weight 0 (*oatmeal-VQA specification*, section Output pool;
*oatmeal-VQA interface*, CONTROL). It is made in metal alone, as ECO 2 on
release 1.3's routed layout: 12 of the layout's 966 spare cells, drawn in
light blue above, are connected with new wires and vias on M1 to M5, and every
cell of release 1.3, fill included, keeps its master and place. `rtl/` and
`tb/` stay release 1.3's, which equal the lock; the RTL, bench and model
changes are patches in `eco/`, applied by `make eco-source` to a copy.

Release 1.4 is commit `2a307d9`. On a clean checkout of it with eight
threads, run r12 ran `make final` (6 min 28 s), which rebuilt release 1.3's
layout byte for byte, then `make signoff SIGNOFF_FLAGS=--release` (1 h 49
min): **SIGNOFF PASS** under the release bars for both configurations,
`signoff/oatmeal_vqa.toml` on release 1.3's layout (29 passed, record 21 of
21) and `signoff/oatmeal_vqa_eco2.toml` on the ECO layout (30 passed, `frozen`
among them, record 21 of 21), and every project check on both layouts
passed, with every table in `runs/` written again byte for byte. `make eco`
rebuilt r11's ECO layout byte for byte, and `make eco-views` and `make views`
built and checked every hand-off view of both layouts. The commits after
`2a307d9` change only documents and records.

The ECO figures below come from run r11, `signoff run
signoff/oatmeal_vqa_eco2.toml --record` on the layout that `make eco` builds
(commit `738c9ea` and every commit since, byte for byte, r12 among them): 28 checks passed and
`frozen` failed on the one clock sink that the change moves, which the
configuration then lists under `except` with its reason (a run of `frozen`
alone then passed 16 of 16). Every project check on the ECO layout passed on
the same layout. The record is `runs/release_1_4.rst`.

| Release | Commit | Verdict | Setup / hold (ps) | Power, all / logic and clock (mW) | Placed cells | Record |
|---|---|---|---|---|---|---|
| 1.0 | `2109acf` | SIGNOFF PASS, release bars | +14.3 / +11.7 | 69.2 / 19.12 | 85,573 | `runs/release_1_0.rst` |
| 1.1 | `37cd430` | SIGNOFF PASS, release bars | +7.9 / +12.2 | 67.1 / 16.99 | 74,756 | `runs/release_1_1.rst` |
| 1.2 | `21f81ea` | SIGNOFF PASS, release bars, both configurations | +7.9 / +12.9 | 67.1 / 16.99 | 74,842 | `runs/release_1_2.rst` |
| 1.3 | `db31390` | SIGNOFF PASS, release bars | +7.5 / +12.4 | 66.5 / 16.48 | 75,938 with 966 spares | `runs/release_1_3.rst` |
| 1.4 | `2a307d9` | SIGNOFF PASS, release bars, both configurations | +7.4 / +12.4 | 66.6 / 16.48 | 75,938, 12 spares in use | `runs/release_1_4.rst` |

Every release stays buildable from its commit: check it out and run `make
final` (release 1.2 also needs `make eco-source eco-synth eco`, and release
1.4 `make eco`, with `make eco-source eco-synth` for its sign-off).

Targets of release 1.4, from runs r11 and r12:

| Figure | Release 1.3 (r9, r10) | Target | Release 1.4 | Source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars for both configurations; every project check on both layouts; ECO views built and checked | SIGNOFF PASS under the release bars for both configurations (29 and 30 passed, record 21 of 21 each); every project check on both layouts; ECO views built and checked | r12 |
| frozen | none | passed, `base_layers` and `placement` kept: 0 cells added, removed, moved or resized; nets rerouted reported, the change's own apart | passed with `spare12_flop_0` under `except` (r11f); 0 added, removed, resized, moved; 29 nets rerouted, all the change's own (11 new, 9 routed again after losing a pin, 9 given a branch) | sign-off `frozen` |
| layers changed | none | listed; aim none above M5; V7 to M9 unchanged | M1, V1, M2, V2, M3, V3, M4, V4, M5; V5 to M9 unchanged | sign-off `frozen`, `runs/release_1_4.rst` |
| spares used | none | listed by instance, kind, place and function; spares left by kind per unit | 12 (1 flip-flop, 4 INVx2, 2 NAND2, NOR2, AND2, OR2, OA21, AO22), each listed; 862 left | `runs/release_1_4.rst`, `runs/eco2/spares_left.csv` |
| worst setup / hold | +7.5 / +12.4 ps | not negative in every mode and corner; worst paths through the change given | +7.4 / +12.4 ps; through the change +42.3 ps setup (read data bit 1) and +16.5 ps hold (the flip-flop's scan hop), on sign-off's parasitics | sign-off `slack`; flow timer on sign-off's SPEF |
| register clock skew on `clk` | 26.4 ps | within 30 ps | 26.4 ps; TT clock-pin slew 46.5 ps | sign-off `clocks` |
| logic and clock power, workload, TT | 16.48 mW | within 1% of 16.48 mW, at most 17.2 mW | 16.483 mW (+0.02%) | sign-off `goals` |
| cycles per patch | 5,177; zero-weight run 5,450 | 5,177; 5,450 with the bit clear; the model's count with it set | 5,177; 5,450; 5,299 with the bit set, each window held to the model's time | sign-off `goals`, bench |
| SLVT share; `clk` buffers; IR drop | 3.9%; 781; 1.14% | unchanged | 3.9%; 781; VDD 1.14%, VSS 1.06% | SLVT check, `runs/eco2/clock_tree.csv`, sign-off `ir` |
| coverage; mutants | 99.25% / 98.43%; 27 of 30, 18 of 20 | the bars, on the patched copy; survivors answered | 99.25% / 98.43%; 27 of 30, 18 of 20, the same five survivors, answered in `runs/mutants.rst` | sign-off |
| CI | 14 steps, about 28 min | the ECO steps in, its early sign-off left out with the reason; about 30 min | 21 steps; 21 of 21 in 21 min 24 s on `fd4b564` with eight threads, and in 34 to 36 min with four threads beside r11 and r12; the ECO steps take 4 to 5.5 min, the early sign-off is out | `.ci/run` |

The specification's targets, measured on release 1.3 in run r9. On the
release 1.4 ECO layout (r11) every row holds with the same figures, except
setup +7.4 ps, the zero-weight run at 5,299 cycles per patch with
WEIGHTED_ONLY set, 68,278 synthesized cells in the patched copy's synthesis,
and a drain stage spread of 29.1 ps:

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

Closed on the release 1.4 ECO layout (r11, and r12 under the release bars):
every sign-off check of `signoff/oatmeal_vqa_eco2.toml`, among them the
bench with WEIGHTED_ONLY in five runs, coverage, mutants and gate simulation
on the patched copy, `equiv` against the patched copy's synthesis and `rtl`
against the patched sources, timing, clocks, power, IR drop, DRC and LVS,
`frozen` (ports, pins, outline, placement, base layers, clock tree with its
one entry, V5 to M9) and the goals; every project check on the ECO layout:
spare check in ECO mode with its planted faults, route gate, chains unchanged
and shifted, four-state reset, equivalence with the patched RTL, the
deciding-cycle check and its planted bypass, drain stage balance, clone
record, clock reports, SLVT share and power groups; and the ECO views.
Open for release 1.4 (`runs/release_1_4.rst`, What failed or went
unchecked): the ECO's equivalence fault check accepts an INCONCLUSIVE end;
the ECO views' timing models give clock tree path delays 2 to 10 ps above
the base views' although sign-off reads the same clock arrivals on both
layouts, a difference whose cause was not found; the ports show the
deciding cycle only to within a cycle, which the RTL-only deciding-cycle
check closes.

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
  `runs/spare_reach.csv`). `runs/eco2/` holds the ECO 2 layout's tables, the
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
| `make ci` | model self-checks; the counter proof; the result ring, array enable and deciding-cycle checks; the check that both grades' constraints, configurations and design files differ only by the period; sign-off's lock, design, bench and mutant checks at 1.485 GHz, and its lock, design and bench checks at 1.6 GHz; the flow with the 1.6 GHz constraints to the final database and GDS; early sign-off of both grades on the placed design; the floorplan and scan target check; the route gate; the checks' planted faults; the four-state reset and scan shift simulations; equivalence of the routed netlist with the RTL; the spare check and its planted faults |
| `make final` | synthesis to merged GDS in `build/oatmeal_vqa/` |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` of `signoff/oatmeal_vqa.toml` and of `signoff/oatmeal_vqa_1600.toml` on the one layout, one after the other, and the project's own checks once, those whose figures depend on the period at 1.6 GHz; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that record |
| `make spare-check` | the spare check on the final layout, writing `runs/spare_cells.csv` and `runs/spare_reach.csv` |
| `make spare-faults` | the spare check seen failing on a spare moved, a spare gate with a loaded output, a spare removed and a control cluster's spare flip-flop under a clock gate |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, standalone SDCs of both modes per corner, each checked |
| `make views-faults` | the views check seen failing on standalone constraints with one port delay moved |
| `make pictures` | `doc/layout.png` and `doc/layout_clock.png` from the final layout |
| `sim/regress.sh` | every bench run in both simulators at 3, 8 and 10 columns |
