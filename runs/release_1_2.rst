Release 1.2
===========

Release 1.2 is release 1.1 with functional ECO 1. A window whose saliency
weights sum to zero and that keeps results now scores the unweighted mean of
their scores with ZERO set, where release 1.1 sent 0 (*oatmeal-VQA
specification*, section Output pool). The change was made as an ECO on release
1.1's routed database: the RTL, bench, base flow and constraints stay as
release 1.1 has them, and ``make final`` rebuilds release 1.1's layout, on
which the ECO stage adds 86 cells and reroutes 142 nets.

Release 1.2 is commit ``21f81ea``. Run r6, on a clean checkout of it with
eight threads, ran ``make final`` (5 minutes 19 seconds), then ``make
eco-source eco-synth eco`` (2 minutes 15 seconds), then ``make signoff
SIGNOFF_FLAGS=--release`` (99 minutes 25 seconds), which ran the sign-off of
both configurations one after the other and then the project's own checks on
both layouts, and ended with exit status 0. Both verdicts were SIGNOFF PASS
under the release bars:

- ``signoff/oatmeal_vqa.toml``: 29 checks passed and five had nothing to judge
  (frozen, antenna, rebuilt, levels, faults). The record check compared 18
  figures with release 1.1's rows of ``runs/signoff.csv`` and passed.
- ``signoff/oatmeal_vqa_eco1.toml``: 30 checks passed, ``frozen`` among them,
  and four had nothing to judge (antenna, rebuilt, levels, faults). The record
  check compared 21 figures with the rows that r5 wrote and passed.

``make final`` rebuilt release 1.1's routed database byte for byte. Its files
have the same SHA-256 as in runs r3 and r4:

- ``5_5_threshold.odb``, the ECO's start:
  ``535f9a01c57d93ba87486682b8ac69d5d90089e3a285c65e175b0912bca5e3a3``
- ``6_final.def``, the ``frozen`` start:
  ``2c2a121aecd2f33a5aaae5b193c857ca31bf64e73bf742db5b262ae6895abfb6``
- ``6_final.v``:
  ``58e255f4cc80da08bba5ab0fa45110bbf1da61e02184c9389cc704808d37db90``

The ECO layout equals r5's:

- ``build/eco1/6_final.def``:
  ``86f76c922e39f5983693a42cf560e2cf74ea016479e00a9aee474a930ea800ee``
- ``build/eco1/6_final.v``:
  ``5918171d82fc42fd7d5136dc77c0e677b6e803d1b0c8c884bc6f48bd1e2fd074``

Every project check passed on both layouts. Every table that they wrote in
``runs/`` and ``runs/eco1/`` equals the committed one, except the source
folder named in the first line of the base's ``sram_power.csv``.

In the same checkout, ``make eco-views`` built and checked every view of the
ECO layout in 10 minutes 42 seconds (``views check: every view passed``; 1,986
port slacks compared, largest difference 0.001 ps). Its first attempt ran
beside ``make signoff`` and stopped at once. Both make calls rewrote the same
content stamp of the base build, and the content stamps are not safe for two
make calls at once in one build folder. The views were therefore run again
alone, during the base sign-off.

A CI dry run of ``.ci/run`` from a fresh clone of ``6a3c30e`` (``21f81ea``
with a tools record added) with an empty home folder passed 21 of 21 steps in
27 minutes 20 seconds with eight threads, beside r6. The nine ECO steps took
8 minutes of that (patched copy 19 s, ECO bench 32 s, ECO stage 74 s, early
sign-off of the ECO layout 239 s, route gate 16 s, design check 2 s, chains
6 s, planted faults 1 s, equivalence 92 s). Nothing was moved or dropped.

Lines from the sign-off report of r6, base configuration::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 1080 s
  PASS  drc          3 of 3 items passed, 2677 s
  PASS  mutants      2 of 2 items passed, 2752 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ECO configuration::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       11 of 11 items passed, 234 s
  PASS  slack        36 of 36 items passed, 353 s
  PASS  bench        16 of 16 items passed, 1138 s
  PASS  coverage     3 of 3 items passed, 1476 s
  PASS  equiv        6 of 6 items passed, 1876 s
  PASS  drc          3 of 3 items passed, 2504 s
  PASS  mutants      2 of 2 items passed, 2662 s
  PASS  goals        14 of 14 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run r5 built the ECO layout in the development checkout at ``1fcc7e0`` (the
patched copy, its synthesis and the ECO stage, on release 1.1's routed
database) and ran ``make signoff-eco SIGNOFF_FLAGS=--record``, which wrote the
ECO's rows of ``runs/signoff.csv``, in 50 minutes 32 seconds with eight
threads. The verdict was SIGNOFF PASS, with 29 checks passed, ``frozen``
among them, and five with nothing to judge (antenna, rebuilt, levels, faults,
and record, which wrote the figures). ``make eco-project-checks`` then passed
every check on the ECO layout and wrote ``runs/eco1/``. ``make eco-views`` on
the same layout built and checked every view (``views check: every view
passed``).

Lines from the sign-off report of r5::

  PASS  design       14 of 14 items passed, 180 s
  PASS  frozen       11 of 11 items passed, 326 s
  PASS  slack        36 of 36 items passed, 680 s
  PASS  bench        16 of 16 items passed, 1100 s
  PASS  coverage     3 of 3 items passed, 1652 s
  PASS  equiv        6 of 6 items passed, 2243 s
  PASS  drc          3 of 3 items passed, 2724 s
  PASS  mutants      2 of 2 items passed, 2903 s
  PASS  goals        14 of 14 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check compares the ECO layout with release 1.1's routed DEF::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes
  pass placement: 0 changes
  pass clock_tree: 0 changes
  pass layer/V7: 0 changes
  pass layer/M8: 0 changes
  pass layer/V8: 0 changes
  pass layer/M9: 0 changes
  note: clock_tree: frozen.except allows 1 changes
  figures: cells_added=86 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=142

The configuration keeps ports, pins, pin order, outline, placement, the clock
tree and the supply layers above the signal routing (V7 to M9). It leaves out
``logic`` and ``netlist``, because a functional change adds gates and rewires
the pool, and ``base_layers``, because new cells need new wires on M1 to M7.
The one ``except`` entry is the unit-walk flip-flop, the only new sink of the
clock tree.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r3)
     - Target
     - Release 1.2 (r5, r6)
     - Source
   * - sign-off, ECO configuration
     - (none)
     - SIGNOFF PASS under the release bars, ``frozen`` passed
     - SIGNOFF PASS under the release bars (r6), 30 checks passed, ``frozen`` among them
     - ``signoff/oatmeal_vqa_eco1.toml``
   * - sign-off, base configuration
     - SIGNOFF PASS, release bars
     - unchanged on the rebuilt base
     - SIGNOFF PASS under the release bars (r6) on a layout byte-identical to r3's
     - ``signoff/oatmeal_vqa.toml``
   * - start cells moved
     - (none)
     - 0
     - 0 (and none removed or resized)
     - ``frozen``
   * - cells added
     - (none)
     - at most 200, each listed by kind
     - 86, listed below and in ``runs/eco1/cells_added.csv``
     - ``frozen``, ECO stage
   * - nets rerouted
     - (none)
     - at most 2% of the signal nets (1,626 of 81,332)
     - 142 (0.17%)
     - ``frozen``
   * - clock tree buffers
     - 923 on ``clk``
     - unchanged
     - 923; the tree keeps its cells and places, with one sink more
     - ``frozen``, ``runs/eco1/clock_tree.csv``
   * - worst setup / hold at sign-off
     - +7.9 / +12.2 ps
     - not negative
     - +7.9 / +12.9 ps
     - sign-off
   * - drain stage spread
     - 31.4 ps
     - within 70 ps
     - 31.4 ps
     - ``runs/eco1/stage_slack.csv``
   * - logic and clock power on the zero-free workload at TT
     - 16.99 mW
     - within 1%
     - 16.99 mW (16.986 against 16.985 in the project's power groups)
     - sign-off, ``runs/eco1/power_groups.csv``
   * - cycles per patch, workload
     - 5,177
     - unchanged; zero-weight run within 65,536 / COLUMNS
     - 5,177; zero-weight run 5,450 (``+test=zero_cycles``)
     - bench
   * - coverage, mutants on the patched copy
     - 99.2% / 98.4%; 27 of 30, 19 of 20
     - the same bars, survivors answered
     - 99.2% / 98.4%; 27 of 30, 18 of 20; survivors answered in
       ``runs/mutants.rst``
     - sign-off

Other figures of r5 against r3: total power 67.05 mW for both; clock network
power 5.33 mW for both; placed standard cells 74,842 against 74,756; SLVT
share 5.7% for both; IR drop VDD 1.13% for both; port skew 8.2 ps for both.
The clock skew at the registers rose from 23.1 to 30.4 ps. The unit-walk
flip-flop stands about 28 um from the divider's leaf clock buffer, beside the
weight register whose multiplier path it shares, and its clock wire made it
the latest sink of the tree. Sign-off's clock check has no bound on this skew
and passed; placing the flip-flop at its leaf instead would have put the same
wire on the weight path, which had the least setup slack of the ECO's paths.

The change
----------

When the first walk of a window ends with ``den = 0`` and FRAMES above 0, the
pool starts a second walk over the same entries. A new register,
``u_pool.unit_walk``, behind the divider's clock gate, marks it. Every kept
entry of such a window has weight 0, so setting the low bit of each weight
that is read takes every weight as 1; the grouping, the cut and FRAMES come
out as in the first walk. The sums then hold the scores' sum and count, the
divider runs, and the word is pushed with ZERO set. The walk and division add
``23 + m`` cycles for a window whose walk checks ``m`` entries, at most 151.

The ECO stage (``make eco``: ``flow/eco1_edit.tcl``, ``flow/eco1_repair.tcl``,
``flow/eco1_final.tcl``, 70 seconds with eight threads) works on release 1.1's
routed database ``5_5_threshold.odb``:

- It finds the pool's registers by name and adds the logic of the patch as
  new cells: the second walk's start condition (phase MAGNITUDE, zero weight
  sum, first walk, frames kept), the phase, collecting and issuing updates,
  the reload of the read address (write pointer minus one) and of the
  remaining count (the held count), the weight's low bit, the ZERO bit of the
  pushed word and the unit-walk register's next state. Each register's data
  pin takes a new gate placed beside it, with the old data net as one input.
- Each register output that the new logic reads goes through a tap buffer
  beside the register, so that the register's own paths see one small load
  more (development run e2 below).
- The unit-walk flip-flop is an SDFHx4 on the divider's gated clock, placed
  beside ``u_results.read_data[56]``, and is stitched into the zero flag's
  scan chain just ahead of it (chain 9, now 1,122 long).
- New cells start beside their register or near their loads. Every start
  cell is locked during legalization, so that only new cells move.
- The nets whose pins changed lose their wires and are routed again
  incrementally. The router left no violation.
- Repairs take up only the ECO's ends. Slew, load and setup repair work with
  every start cell under ``dont_touch`` and no margin, and a last setup pass
  may only swap thresholds within a footprint. In r5 they resized one new
  cell, and the ends before them missed setup by up to 18.9 ps on the read
  address.
- Fill is placed again, and the DEF, netlist, database and merged GDS are
  written to ``build/eco1/``.

Development
-----------

Three development layouts came before r5, each judged by the ECO stage's own
timing on extracted wires (``build/eco1/reports/7_2_eco_final.slack.txt``),
with release 1.1's ends at +5.0 ps setup and +13.5 ps hold in that timing.

- e1: the RTL patch took all eight weight bits to 1 in the second walk, with
  gates after the eight weight registers; new cells started at the mean of
  the pins they connect. Setup missed by 218 ps from the new register through
  its inverter (118 ps at 181 ps slew) and the weight gates into the
  multiplier, and by 160 ps on the remaining count, whose gates stood far from
  their registers.
- e2: the same logic, each cell placed near its loads and sized for them:
  -94.5 ps on the read address and -77 ps on the weight path. The read-address
  ends had had +78 ps; the new gate's long wire on ``result_valid`` raised its
  clock-to-output from 141 to 166 ps and its slew from 124 to 182 ps, which
  every one of its own paths paid.
- e3: every kept entry of a window walked again has weight 0, so the RTL patch
  sets only the weight's low bit, which had the most slack of the weight bits
  (+40 ps against +12 ps for bit 58). Tap buffers beside the registers, each
  register's data gate beside it, and the new register beside the weight
  register. Before the repairs the worst end missed by 18.9 ps (the read
  address); after them the ECO's worst end was +7.4 ps, and the block's worst
  ends were release 1.1's (+5.0 and +13.5 ps). The new register first joined
  the weight register's scan chain, where its shift hop held by only 3.1 ps;
  on the zero flag's chain, under the same leaf clock, it holds by 16.4 ps.
  e3 is the layout of r5.

Cells added, by kind (``runs/eco1/cells_added.csv``, written by
``make eco-cell-record`` from the ECO stage's list):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Use
   * - BUFx2
     - 30
     - tap buffers beside the 29 registers read (phase, zero flag, frame count, held count, write pointer, result flag, pool reset) and one for the unit-walk register's far loads
   * - NOR2x1
     - 10
     - start condition, held-count reload, unit-walk hold
   * - AO21x1
     - 8
     - remaining-count data gates
   * - AO22x1
     - 7
     - read-address data gates
   * - XNOR2x1
     - 6
     - write pointer minus one
   * - AND2x2
     - 4
     - phase bits 1 and 2 cleared, borrow chain
   * - AND3x1
     - 4
     - start condition, borrow chain
   * - OR2x2
     - 4
     - phase bit 0, collecting and issuing set; ZERO bit of the pushed word
   * - AND4x1
     - 3
     - frames kept, borrow chain
   * - INVx2
     - 2
     - reload, unit-walk flag
   * - NAND2x1
     - 2
     - frames kept, start out of reset
   * - AND2x4
     - 1
     - weight low bit
   * - INVx1
     - 1
     - start out of reset
   * - NAND2x2
     - 1
     - address and count reload
   * - NOR3x1
     - 1
     - phase PUSH
   * - OA21x2
     - 1
     - unit-walk next state
   * - SDFHx4
     - 1
     - the unit-walk register
   * - all
     - 86
     - 

A metal-only change
-------------------

Release 1.1 holds no spare cells, so this change could not have been made in
metal alone. A metal-only version would have needed, placed and tied off
before routing:

- one scan flip-flop on the pool's divider clock gate, in the zero flag's
  chain, so that the clock tree is built with it;
- about 55 logic gates of the kinds in the table above (two-input NOR, AND
  and OR gates, AO21 and AO22, XNOR2, AND3 and AND4, OA21), or about twice as
  many of a few universal kinds;
- optionally the 30 tap buffers, which a metal-only change would not need if
  the spares stand beside the registers they read.

They would stand in two groups in the pool's control logic: around the read
address, write pointer and result flag (x 150 to 160 um, y 15 to 25 um), and
around the phase, zero flag, frame count, held count and remaining count (x 205
to 222 um, y 0 to 45 um), with one two-input gate beside
``u_results.read_data[56]`` (x 220, y 14 um) for the weight's low bit, whose
path had 40 ps of setup slack.

Checks
------

Every project check passed on the ECO layout in r5 (``make
eco-project-checks``): drain stage slacks as in release 1.1 (spread 31.4 ps,
``runs/eco1/stage_slack.csv``); clone record (54 clones of 16 registers,
``runs/eco1/clones.csv``); clock reports in both modes at both corners, one
sink more than release 1.1 (``runs/eco1/clock.*.csv``); floorplan and scan
design check (15 ``clk`` chains of 1,121 or 1,122); SLVT share 5.7%; chains
traced from the ECO database and shifted through in simulation (16 chains,
16,912 flip-flops); four-state reset simulation of the patched RTL and the
routed netlist; equivalence of the synthesized and routed netlists with the
patched RTL (the routed netlist in two jobs for its clones), and its planted
fault (an ECO gate swapped) seen NOT-EQUIVALENT; power groups, SRAM power and
the clock tree record. Cell origin does not apply: it follows the base flow's
stages from a synthesized netlist, and the ECO layout is not built from one.

Open
----

- The clock skew at the registers rose from 23.1 to 30.4 ps (above).
- Control mutant 110 of the patched copy survives; it changes no output
  (``runs/mutants.rst``).
- The equivalence of the ECO's routed netlist rests, as release 1.1's does,
  on 16 reset rounds of both clocks.
- Two make calls at once in one build folder can collide on a content stamp
  (r6's first ``make eco-views``).
