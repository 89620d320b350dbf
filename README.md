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

Release 1.2 is release 1.1 (commit `37cd430`) with functional ECO 1: a window
whose saliency weights sum to zero and that keeps results now scores the
unweighted mean of their scores, with ZERO set, where release 1.1 sent 0
(*oatmeal-VQA specification*, section Output pool). The change was made as an
ECO on release 1.1's routed database, not as a new implementation. `rtl/` and
`tb/` stay at release 1.1, and so do the base flow, constraints and synthesis
script, so `make final` rebuilds release 1.1's layout byte for byte. The RTL,
model, bench and test-case changes are patches in `eco/`, applied to a copy in
`build/eco1/src/`, and the ECO stage (`make eco`) adds 86 cells to the routed
database and reroutes 142 nets, moving, removing and resizing no start cell.
The ECO has its own sign-off configuration, `signoff/oatmeal_vqa_eco1.toml`,
with the same locked limits, a `[frozen]` table against release 1.1's layout
and its own goals.

Release 1.2 is commit `21f81ea`. On a clean checkout of it, run r6 ran
`make final`, the ECO stage and `make signoff SIGNOFF_FLAGS=--release`, which
gave **SIGNOFF PASS** under the release bars for both configurations (base: 29
checks passed, record 18 of 18; ECO: 30 checks passed, `frozen` among them,
record 21 of 21), and every project check passed on both layouts; `make
eco-views` then built and checked every hand-off view of the ECO layout. The
base layout was rebuilt byte for byte (the hashes are in the record). The
figures below come from run r5, which wrote the ECO's record with `--record`
on the same layout, and the ECO's tables are in `runs/eco1/`. The record is
`runs/release_1_2.rst`. The picture below is the ECO layout with its cells
drawn as squares (`doc/layout_eco1.png`); `doc/layout.png` is release 1.1's.

![ECO 1 layout](doc/layout_eco1.png)

| Release | Commit | Verdict | Setup / hold (ps) | Power, all / logic and clock (mW) | Placed cells | Record |
|---|---|---|---|---|---|---|
| 1.0 | `2109acf` | SIGNOFF PASS, release bars | +14.3 / +11.7 | 69.2 / 19.12 | 85,573 | `runs/release_1_0.rst` |
| 1.1 | `37cd430` | SIGNOFF PASS, release bars | +7.9 / +12.2 | 67.1 / 16.99 | 74,756 | `runs/release_1_1.rst` |
| 1.2 | `21f81ea` | SIGNOFF PASS, release bars, both configurations | +7.9 / +12.9 | 67.1 / 16.99 | 74,842 | `runs/release_1_2.rst` |

Releases 1.0 and 1.1 stay buildable from their commits, and release 1.1 is
the ECO's start.

Targets of ECO 1, measured in runs r5 and r6 against release 1.1's run r3:

| Figure | Release 1.1 | Target | Release 1.2 | Source |
|---|---|---|---|---|
| sign-off, ECO configuration | (none) | SIGNOFF PASS under the release bars, `frozen` passed | SIGNOFF PASS under the release bars (r6), `frozen` passed | `signoff/oatmeal_vqa_eco1.toml` |
| sign-off, base configuration | SIGNOFF PASS, release bars | unchanged on the rebuilt base | SIGNOFF PASS under the release bars (r6), layout byte-identical to r3's | `signoff/oatmeal_vqa.toml` |
| start cells moved | (none) | 0 | 0, none removed or resized | `frozen` |
| cells added | (none) | at most 200, each listed by kind | 86 | `runs/eco1/cells_added.csv` |
| nets rerouted | (none) | at most 2% of the signal nets (1,626) | 142 | `frozen` |
| clock tree buffers | 923 on `clk` | unchanged | 923, one sink more | `frozen`, `runs/eco1/clock_tree.csv` |
| worst setup / hold at sign-off | +7.9 / +12.2 ps | not negative | +7.9 / +12.9 ps | sign-off |
| drain stage spread | 31.4 ps | within 70 ps | 31.4 ps | `runs/eco1/stage_slack.csv` |
| logic and clock power, zero-free workload, TT | 16.99 mW | within 1% | 16.99 mW | sign-off, `runs/eco1/power_groups.csv` |
| cycles per patch | 5,177 | unchanged; zero-weight run within 8,192 | 5,177; zero-weight run 5,450 | bench `+test=workload`, `+test=zero_cycles` |
| coverage, mutants on the patched copy | 99.2% / 98.4%; 27 of 30, 19 of 20 | the same bars, survivors answered | 99.2% / 98.4%; 27 of 30, 18 of 20 | sign-off, `runs/mutants.rst` |

Targets of release 1.1, each measured by the project's scripts in run r3:

| Figure | Release 1.0 | Target | Release 1.1 | Source |
|---|---|---|---|---|
| hold buffers that drive only scan inputs | 8,531 | at most 1,000 | 319 | `runs/cell_figures.csv` |
| placed standard cells, without filler, decap and tap | 85,573 | at most 78,000 | 74,756 | sign-off, `runs/cell_figures.csv` |
| logic and clock power on the workload at TT | 19.12 mW | at most 17.2 mW | 16.99 mW | sign-off, `runs/power_groups.csv` |
| clock network power on the workload at TT | 6.62 mW | at most 5.6 mW | 5.33 mW | sign-off |
| SLVT share of placed cells | 11.1% | no higher | 5.7% | `make signoff` (SLVT check) |
| delay cells placed by repair other than hold | 229 | 0 | 0 | `runs/cell_figures.csv` |
| flip-flops held at a constant | 504 | 0, or each listed | 2, each listed with its reason | `runs/cell_figures.csv`, `doc/integration.rst` section Cells |

Setup slack was spent for power: the threshold stage moved 11,982 cells to a
higher threshold voltage wherever both modes kept a 5 ps margin at both
corners, which took the worst setup slack at SS from +14.3 to +7.9 ps.

The specification's targets below were measured on release 1.1 in r3.
Release 1.2 meets each of them too: r5 gave the same timing, power, IR drop,
SLVT share, drain stage balance and port skew, with 67,620 cells synthesized
from the patched copy (a reference for equivalence only, since the ECO layout
is not built from it) and 74,842 placed, and one `clk` chain of 1,122 that now
holds the unit-walk flip-flop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.485 GHz (673.4 ps) at SS, 0.63 V, 100 C | setup +7.9 ps, hold +12.2 ps, both modes, SS/TT/FF | r3 |
| APB clock | 200 MHz, asynchronous | met; every crossing verified under its scheme, none under `other` | r3 |
| Uncertainty | 20 ps setup, 8 ps hold | in both SDCs | r3 (sdc) |
| Port budgets | 300 ps in, 270 ps out on streams; 2.5 ns APB | met from the mean clock arrival; port-register skew on `clk` 8.2 ps in `func` (limit 33.7) | r3 |
| Cycles per patch | 65,536 / COLUMNS (8,192 at 8) | 5,177 at 8 columns (41,416 x columns) | bench `+test=workload`, r3 |
| Cells | about 80,000 | 66,774 synthesized, 74,756 placed | r3 |
| SLVT share | at most 28% | 5.7% of placed cells | project checks, r3 |
| Static IR drop | 3% per rail | VDD 1.13%, VSS 1.07% (SRAMs at 3 mW each, estimate) | r3 |
| Outline | L-shaped, fixed at RTL freeze | die 246.240 x 209.520 um, notch from (125.280, 106.920), fixed in the floorplan settings and held by the design check and the limits | r3 |
| Starting utilization | 63% over the L | 63.0% at RTL freeze, 62.4% on the release 1.1 netlist | design check, r3 |
| Drain latency | at most 11 cycles | 7 | specification, RTL assertion |
| Drain stage balance | worst slacks within 70 ps | spread 31.4 ps | `runs/stage_slack.csv` |
| Scan | 16 chains, balanced per clock | 15 `clk` chains of 1,121 or 1,122, one `pclk` chain of 93 | design check, scan shift simulation |
| Routing | M1 to M7, M8/M9 power | signals M2 to M7, 0 router violations | r3, design check |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.2%, 98.4%; 27 of 30, 19 of 20 | r3 |
| Equivalence | routed netlist equal to the RTL | proved (synthesized netlist; final netlist in two jobs for its clones) | project checks, r3 |

## Closed and open

Closed on the release 1.2 layout (ECO 1, runs r5 and r6): sign-off of its own
configuration with every check that the base has, `frozen` against release
1.1's routed layout and the ECO's goals; the patched bench with the new runs
(`+test=zero_mean` and `+test=zero_cycles`), coverage and mutants on the
patched copy; and the project's checks on the ECO layout (drain stage
balance, clone record, clock reports, design and scan check, SLVT share,
chains traced and shifted, four-state reset, equivalence of the ECO's
netlists with the patched RTL, power groups), each with its planted fault.
Every target of ECO 1 is met.

Closed on the release 1.1 layout: function (bench, coverage, mutants, gate
simulation), logic (equivalence and RTL checks of sign-off, structure,
crossings), timing in `func` and `shift` at SS, TT and FF with extracted
parasitics and 5% OCV, clocks, electrical rules, placement, routing, grid,
power, IR drop, DRC and LVS; the project's drain stage balance, clone record,
clock reports, SLVT share, floorplan and scan design check, scan shift
simulation, four-state reset simulation, counter proof, result ring and array
enable checks, equivalence of the synthesized and routed netlists with the
RTL, and the views check with the standalone constraints. Every target of
release 1.1 is met. `signoff/pending` holds no row.

Open:

- The block is smaller than the specification's estimate of about 80,000
  cells: 66,774 synthesized at `COLUMNS` = 8. The 10 columns whose
  count (76,039) comes nearest 80,000 were not built, because no legal layer is
  wider than eight pixels and tiles never cross a row, so columns 8 and 9 would
  never hold a pixel (`runs/synthesis_first.rst`).
- SRAM timing and power rest on the kit's typical-only views and the 3 mW
  estimate for each macro, so those figures are estimates. No chip-level
  router or flat chip timing has used the hand-off views.

Known weaknesses, none of which fails a check:

- ECO 1 raised the clock skew at the registers from 23.1 to 30.4 ps: the
  unit-walk flip-flop stands 28 um from its leaf clock buffer, beside the
  weight register whose multiplier path it shares (`runs/release_1_2.rst`).
- Two make calls at once in one build folder can collide on a content stamp:
  r6's first `make eco-views`, started beside `make signoff`, stopped at once
  and passed when run again alone.
- On the patched copy, control mutant 110 (the quotient not cleared before a
  division) survives; the 16 division steps overwrite every bit of it, so it
  changes no output (`runs/mutants.rst`). The control mutants stand at 18 of
  20 against release 1.1's 19 of 20.

- Four mutants survive sign-off's own mutant check, which passes both bars.
  They are answered in `runs/mutants.rst`: two are caught by the project's
  checks inside the design, one by the counter proof, and one changes no
  output.
- The equivalence of the routed netlist rests on a reset of 16 rounds of both
  clocks before the comparison starts, within the interface's 100 ns minimum,
  because a register clone may power up unlike its origin (`tools/README.rst`).
- The locked limits set `cells` to 160,000. That figure is the ceiling of
  sign-off's size check, set at twice the block's estimate because synthesis
  settings alone move the count by half, and it is not the size target.
- The worst setup slack is +7.9 ps at SS, against +14.3 ps in release 1.0,
  because the threshold stage spends slack down to its 5 ps margin.
- The threshold stage left one end, `u_requant.g_lane[1].u_lane.total_q[43]`,
  0.07 ps under its 5 ps margin in the flow's own timing, because the change
  came from cells farther away than the stage looks (`flow/threshold.tcl`).
- The `pclk` tree's insertion rose from 182 to 269 ps at SS with the x8 leaf
  buffers, which costs the 200 MHz APB clock nothing but moves its port
  budgets with the tree.

RTL freeze: the RTL was frozen at commit `ceae3ce`, with the outline above and
63.0% starting utilization over the L-shaped core of three quarters of
120.960 x 102.600 um (37,231.5 um2). Two RTL changes followed. In `179bade`,
for a reason from the sign-off crossing report, the core reset synchronizer's
scan bypass became a kept and-or cell, because synthesis had built it with a
redundant term that kept `rst_n` connected to the reset tree. In `709d53b`,
for a reason from the cell record of release 1.0, the reserved bits of the
layer descriptors and of the score word lost their registers, which had been
held at 0 by 503 tie cells. `rtl/` is now locked at release 1.1's files, and
ECO 1 changes the pool only through `eco/rtl.patch`. The block has one level, so flat timing across a
hierarchy does not arise.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, packet and score formats, resets.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: notes for chip integration, the hand-off views, and where the cells and the clock go.
- `runs/`: the run table (`runs/runs.rst`), a record of each run that decided
  something, and the tables of the release layout (`runs/tables.rst`), among
  them the clone list (`runs/clones.csv`) and the drain stage slacks
  (`runs/stage_slack.csv`).
- `eco/`: the patches of ECO 1 (RTL, model, bench), its make includes and its
  design description; `runs/release_1_2.rst` records it, and `runs/eco1/`
  holds the tables of the ECO layout.
- `tools/README.rst`: which program runs each step, and their versions.

## Building

The project needs the installed synthesis, layout, simulation and equivalence
programs named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3
and the sign-off command `signoff`, with the ASAP7 platform under `$FLOW_HOME`.
`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

The test command is `make ci`.

| Command | Result |
|---|---|
| `make ci` | model self-checks; the counter proof; the result ring and array enable checks; sign-off's lock, design, bench and mutant checks; the flow through detailed routing; early sign-off on the placed design; the floorplan and scan target check; the route gate; the checks' planted faults; the four-state reset and scan shift simulations; equivalence of the routed netlist with the RTL; then ECO 1: the patched copy and its bench, the ECO stage, early sign-off of the ECO layout, its route gate, design check, chains, planted faults and equivalence with the patched RTL |
| `make final` | synthesis to merged GDS in `build/oatmeal_vqa/` (release 1.1's layout) |
| `make eco` | ECO 1 on the routed release 1.1 database, to merged GDS in `build/eco1/` (`make eco-source` and `make eco-synth` build the patched copy and its reference netlist) |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` of `signoff/oatmeal_vqa.toml` and of `signoff/oatmeal_vqa_eco1.toml`, one after the other, and the project's own checks on both layouts; `SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that record |
| `make eco-views` | the hand-off views of release 1.2, from the ECO layout, each checked as `make views` checks release 1.1's |
| `make eco-pictures` | `doc/layout_eco1.png` from the ECO layout |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, standalone SDCs of both modes per corner, each checked |
| `make views-faults` | the views check seen failing on standalone constraints with one port delay moved |
| `make pictures` | `doc/layout.png` and `doc/layout_clock.png` from the final layout |
| `sim/regress.sh` | every bench run in both simulators at 3, 8 and 10 columns |
