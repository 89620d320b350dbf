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

The layout built from a clean checkout of commit `7559abb` gave **SIGNOFF PASS**
(28 checks passed, six had nothing to judge), and every one of the project's
own checks passed on it, equivalence of the routed netlist with the RTL
included; the record is `runs/signoff_final.rst` and its figures are in
`runs/signoff.csv`. Later commits change only documents, CI, the equivalence
step's planted fault and the project's checks outside sign-off (result ring
and array enable checks), not the RTL, testbench, constraints or layout scripts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.485 GHz (673.4 ps) at SS, 0.63 V, 100 C | setup +10.1 ps, hold +11.3 ps, both modes, SS/TT/FF | final sign-off, `7559abb` |
| APB clock | 200 MHz, asynchronous | met; crossings listed and checked | final sign-off |
| Uncertainty | 20 ps setup, 8 ps hold | in both SDCs | final sign-off (sdc) |
| Port budgets | 300 ps in, 270 ps out on streams; 2.5 ns APB | met from the mean clock arrival; port skew 6.9 ps | final sign-off |
| Cycles per patch | 65,536 / COLUMNS (8,192 at 8) | 5,177 at 8 columns (41,416 x columns) | bench `+test=workload`, final sign-off |
| Cells | about 80,000 | 67,660 synthesized, 88,648 placed | final sign-off |
| SLVT share | at most 28% | 5.8% of placed cells | `make signoff` project checks, `7559abb` |
| Static IR drop | 3% per rail | VDD 1.14%, VSS 1.11% (SRAMs at 3 mW each, estimate) | final sign-off |
| Starting utilization | 63% over the L | 63.0% | design check, `7559abb` |
| Drain latency | at most 11 cycles | 7 | specification, RTL assertion |
| Drain stage balance | worst slacks within 70 ps | spread 51.0 ps | `runs/stage_slack.csv` |
| Scan | 16 chains, balanced per clock | 15 `clk` chains of 1,155, one `pclk` chain of 93 | design check, scan shift simulation |
| Routing | M1 to M7, M8/M9 power | signals M2 to M7, 0 router violations | final sign-off, design check |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.2%, 98.1%; 27 of 30, 18 of 20 | final sign-off |
| Equivalence | routed netlist equal to the RTL | proved (synthesized netlist; final netlist in two jobs for its clones) | `make signoff` project checks, CI |

## Closed and open

Closed on the signed-off layout: function (bench, coverage, mutants, gate
simulation), logic (equivalence and RTL checks of sign-off, structure,
crossings), timing in `func` and `shift` at SS, TT and FF with extracted
parasitics and 5% OCV, clocks, electrical rules, placement, routing, grid,
power, IR drop, DRC and LVS; the project's drain stage balance, clone record,
clock report, SLVT share, floorplan and scan design check, scan shift
simulation, four-state reset simulation, counter proof and equivalence of the
synthesized and routed netlists with the RTL. The checks inside the
design (result ring and array enable) were added after that run and passed on
their own (`make inside-check`). `signoff/pending` holds no row.

Open:

- `COLUMNS` is 8, not the 10 whose synthesized count (76,039) comes nearest
  80,000: no legal layer is wider than eight pixels, so two more columns would
  never hold a pixel (`runs/synthesis_first.rst`).
- The scan-mode bypass of the core reset synchronizer was synthesized as a
  complex gate that case analysis cannot close, so its crossing is listed
  under scheme `other` and sign-off prints it as not verified.
- Five mutants survive sign-off's mutant check, which still passes both bars.
  None can be seen at a port by a bench that sign-off accepts. Three are now
  caught by the project's own checks outside sign-off (the result ring and
  array enable checks, and the counter proof). Property checks run on a
  scratch copy of the RTL, which are not part of the project, found that the
  other two change no output (`runs/mutants.rst`).
- The equivalence of the routed netlist rests on a reset of 16 rounds of both
  clocks before the comparison starts, within the interface's 100 ns minimum,
  because a register clone may power up unlike its origin (`tools/README.rst`).
- SRAM timing and power rest on the kit's typical-only views and the 3 mW
  estimate, so those figures are estimates. The hand-off views were rebuilt
  from the signed-off layout and passed their checks; no chip-level router or
  flat chip timing has used them.
- The specification's locked limits plan 160,000 cells, twice the
  requirements' "about 80,000"; sign-off's size bar follows the locked figure.

RTL freeze: the RTL is frozen at commit `ceae3ce`, with the outline it fixes: a
die bounding box of 246.240 x 209.520 um with the northeast quarter left out
from x = 125.280 um and y = 106.920 um, an L-shaped core of three quarters of
120.960 x 102.600 um (37,231.5 um2), and 63.0% starting utilization over the
L. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. The block has one level, so flat timing across a
hierarchy does not arise.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, packet and score formats, resets.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the run table (`runs/runs.rst`), a record of each run that decided
  something, the clone list (`runs/clones.csv`) and the drain stage slacks
  (`runs/stage_slack.csv`).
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
| `make ci` | model self-checks; the counter proof; the result ring and array enable checks; sign-off's lock, design, bench and mutant checks; the flow through detailed routing; early sign-off on the placed design; the floorplan and scan target check; the route gate; the checks' planted faults; the four-state reset and scan shift simulations; equivalence of the routed netlist with the RTL |
| `make final` | synthesis to merged GDS in `build/oatmeal_vqa/` |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run signoff/oatmeal_vqa.toml` and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, both SDCs |
| `sim/regress.sh` | every bench run in both simulators at 3, 8 and 10 columns |
