Release 1.3
===========

Release 1.3 is the block's next revision. It has release 1.2's function from
its RTL, and its layout, built afresh, holds spare cells that a later change
can connect in metal alone. ``rtl/`` and ``tb/`` are release 1.1's files with
ECO 1's RTL and bench changes (commit ``50b67c3``), the model carries ECO 1's
change and wrote the test cases again, identical to the ECO copy's. The flow,
constraints, floorplan and outline are release 1.1's, apart from the spare
stage and the changes listed under Closure.

Release 1.3 is commit ``db31390``. Run r10, on a clean checkout of it with
eight threads, ran ``make final`` (5 minutes 39 seconds), then ``make signoff
SIGNOFF_FLAGS=--release`` (59 minutes 54 seconds), which ran the sign-off and
then the project's own checks and ended with exit status 0, then ``make
views`` (9 minutes 22 seconds). The verdict was SIGNOFF PASS under the release
bars: 29 checks passed and five had nothing to judge (frozen, antenna,
rebuilt, levels, faults), and the record check compared 21 figures with r9's
``runs/signoff.csv`` and passed. Every project check passed, and every table
that they wrote in ``runs/`` equals the committed one byte for byte (the
checkout stayed clean). ``make final`` rebuilt r9's layout byte for byte
(SHA-256):

- ``5_5_threshold.odb``:
  ``930a31bbf2e233334399f412841050dde2580bb995e97e20e5dde7cb21f68992``
- ``6_final.def``:
  ``52890724a9d17d62d28f915bc3531b36cc113efcad97dbdf4e1643a7d6b0e9dc``
- ``6_final.v``:
  ``42992771ea0727ed05c395d9c0ad465da60f3bcc34a6a01cea3be6e1c9fcda8b``

``make views`` built every hand-off view from that layout and passed every
check (``views check: every view passed``): 1,992 port slacks compared with
the project's constraints in both modes at every corner, largest difference
0.0010 ps, and the largest ``clk`` insertion 402, 289 and 225 ps at SS, TT and
FF (414, 292 and 224 ps in r8).

A CI dry run of ``.ci/run`` from a fresh clone of ``db31390`` with an empty
home folder passed the free-space check and 14 of 14 steps in about 28
minutes with four threads, beside r10.

Lines from the sign-off report of r10::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 536 s
  PASS  clocks       16 of 16 items passed, 1695 s
  PASS  equiv        6 of 6 items passed, 1875 s
  PASS  power        4 of 4 items passed, 2077 s
  PASS  rtl          7 of 7 items passed, 2536 s
  PASS  drc          3 of 3 items passed, 3190 s
  PASS  mutants      2 of 2 items passed, 3306 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r9, ``make signoff SIGNOFF_FLAGS=--record`` on ``a28f777`` with eight
threads (about 54 minutes for the sign-off and 59 with the project checks),
gave SIGNOFF PASS with 28 checks passed and six with
nothing to judge (frozen, antenna, rebuilt, levels, faults, record) and wrote
``runs/signoff.csv``; every project check passed, and every table in
``runs/`` comes from it. ``a28f777`` builds the layout of run t14 byte for
byte (``6_final.def`` SHA-256 ``52890724a9d17d62...``).

An earlier build of release 1.3, commit ``adae6dd`` (runs r7 and r8), passed
sign-off under the release bars with two targets open: 77,326 placed cells
without spares and 1,077 ``clk`` tree buffers. Its landing failed in CI, where
the disk filled four steps in (``No space left on device``), not on a check;
CI now checks for 10 GB of free space in ``build/`` before its first step.
The closure work under Closure, runs t7 to t14, met both targets and is the
difference between ``adae6dd`` and this release. r7's and r8's figures stay in
``runs/runs.rst``.

Lines from the sign-off report of r9::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 487 s
  PASS  power        4 of 4 items passed, 1637 s
  PASS  clocks       16 of 16 items passed, 1711 s
  PASS  equiv        6 of 6 items passed, 1826 s
  PASS  rtl          7 of 7 items passed, 2505 s
  PASS  drc          3 of 3 items passed, 3006 s
  PASS  mutants      2 of 2 items passed, 3221 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS oatmeal_vqa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Targets
-------

Release 1.2's figures come from its runs r5 and r6; release 1.3's from r9,
and the sign-off row from r10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target
     - Release 1.3
     - Source
   * - sign-off
     - SIGNOFF PASS under the release bars, both configurations
     - SIGNOFF PASS under the release bars for ``signoff/oatmeal_vqa.toml``,
       every project check, ``make views`` checked
     - SIGNOFF PASS under the release bars, 29 passed, record 21 of 21;
       every project check; views checked
     - r10
   * - function
     - ECO patches on release 1.1's files
     - ``rtl/`` and ``tb/`` equal the lock; every bench run passes, with
       ``+test=zero_mean`` and ``+test=zero_cycles``
     - ``signoff lock`` passes; bench 16 of 16
     - sign-off ``lock``, ``bench``
   * - cycles per patch
     - 5,177; zero-weight run 5,450
     - the same, each within 65,536 / COLUMNS (8,192)
     - 5,177; zero-weight run 5,450
     - sign-off ``goals``
   * - equivalence of the final netlist with the RTL
     - proved
     - proved with the spares in place
     - ``equiv`` 6 of 6 and ``rtl`` 7 of 7 with no entry for the spares
       (801 of 52,157 compare points, the multipliers' products, rest on
       random cycles, as before); the project's own proof passed
     - sign-off, ``make equiv``
   * - spare cells
     - none
     - about 1 to 2% of placed standard cells, every kind of the mix in every
       cluster
     - 966 in 46 clusters, 1.27% of 75,938; every cluster holds the whole mix
     - ``runs/spare_cells.csv``
   * - reach
     - none
     - every logic cell outside the SRAM channels within 25 um of a cluster;
       ECO 1's needs by kind and 2 flip-flops within 15 um of the pool's
       control registers
     - worst 23.62 um, none beyond; every kind met, 12 flip-flops
     - ``runs/spare_reach.csv``
   * - spares intact at GDS
     - none
     - every planned spare at its inserted place and master, connected as
       its kind requires
     - the spare check holds on the final database and netlist, from which
       the GDS is merged; sign-off's ``drc`` and ``lvs`` read the GDS as the
       database's
     - ``make spare-check``
   * - placed standard cells, spares apart
     - 74,842
     - at most 76,000
     - 74,972 (77,326 in r7)
     - ``runs/cell_figures.csv``
   * - worst setup / hold at sign-off
     - +7.9 / +12.9 ps
     - not negative
     - +7.5 / +12.4 ps
     - sign-off
   * - logic and clock power, workload, TT
     - 16.99 mW
     - at most 17.2 mW; the spares' own share reported
     - 16.48 mW; spares 0.012 mW
     - sign-off ``goals``, ``runs/power_groups.csv``
   * - clock network power; ``clk`` buffers
     - 5.33 mW; 923
     - at most 5.6 mW; at most 1,000
     - 4.76 mW; 781 (1,077 in r7)
     - ``runs/power_groups.csv``, ``runs/clock_tree.csv``
   * - register clock skew on ``clk``
     - 30.4 ps
     - within 30 ps
     - 26.4 ps
     - sign-off ``clock_skew_ns``
   * - SLVT share of placed cells
     - 5.7%
     - at most 7%
     - 3.9%
     - SLVT check
   * - hold buffers that drive only scan inputs; delay cells outside hold
     - 319; 0
     - at most 1,000; 0
     - 280; 0
     - ``runs/cell_figures.csv``
   * - flip-flops held at a constant
     - 2, listed
     - each listed; spare flip-flops listed as spares
     - 2, listed (``u_array.drain_column_q[3]``,
       ``u_sequencer.weight_count[1]``); the 46 spare flip-flops counted
       apart
     - ``runs/cell_figures.csv``
   * - drain stage spread
     - 31.4 ps
     - within 70 ps
     - 28.9 ps
     - ``runs/stage_slack.csv``
   * - static IR drop
     - 1.13%
     - within 3% per rail
     - VDD 1.14%, VSS 1.06%
     - sign-off ``ir``
   * - coverage; mutants
     - 99.2% / 98.4%; 27 of 30, 18 of 20
     - the bars of sign-off and the project; survivors answered
     - 99.25% / 98.43%; 27 of 30, 18 of 20; survivors answered in
       ``runs/mutants.rst``
     - sign-off
   * - outline, pins, constraints, floorplan
     - release 1.1's
     - unchanged; the locked limits' die area goal passes
     - unchanged (no change under ``constraints/`` or to the floorplan, pin
       and grid scripts); die area goal passed
     - sign-off ``goals``, design check
   * - CI
     - 21 steps, about 27 min
     - spare check and its planted faults in; within about 30 min
     - 14 steps and a free-space check, about 28 min with four threads beside
       the release run; a dry run on ``af9ec68`` had stopped at the spare
       check, which ``a28f777`` mended (Closure)
     - ``.ci/run``


Spare cells as built
--------------------

The stage ``3_2_spares`` (``flow/spares.tcl``, plan in
``flow/spare_rules.tcl``) runs after the first global placement. It placed 46
clusters of 21 cells, 966 cells in all: 29 on the 30 um grid (27 grid points
fell in macros, the notch or keep-outs and found no free place within 12 um),
15 at the control logic (9 at the pool's control registers, 2 each at the
sequencer, the intake and the APB bridge and registers) and 2 where logic
would otherwise lie over 22 um from every cluster. Each cluster holds 2
INVx2, 4 BUFx2, 2 NAND2x1, 2 NOR2x1, 3 AND2x2, 1 OR2x2, 1 AO21x1, 1 OA21x2,
1 AO22x1, 1 XNOR2x2, one SDFHx1, one TIEHIx1 and one TIELOx1, all LVT, in two
rows of 3.94 and 3.62 um (2.04 um2). The spares take 93.9 um2 of the
12,467 um2 of cell area (0.75%), and 966 is 1.27% of the 75,938 placed
standard cells.

Every spare flip-flop takes the clock gate of its nearest gated register and
is on a ``clk`` chain: the 15 ``clk`` chains hold 1,124 or 1,125 flip-flops
(1,121 or 1,122 in release 1.1), and the ``pclk`` chain 93. Each flip-flop's
clock gate, leaf buffer, chain and position are in ``runs/spare_cells.csv``.

Reach (``runs/spare_reach.csv``): 74,969 logic cells, 65,834 of them outside
the SRAM channels, lie at most 23.62 um from a spare gate or flip-flop (the
farthest is ``input184``, a port buffer), against 25 um. Within 15 um of the
pool's 46 control registers stand 12 clusters' worth of spares:

.. list-table::
   :header-rows: 1

   * - Kind
     - inv
     - buf
     - nand2
     - nor2
     - and2
     - or2
     - ao21
     - oa21
     - ao22
     - xnor2
     - flop
   * - within 15 um
     - 24
     - 48
     - 24
     - 24
     - 36
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - ECO 1 mapped onto the mix
     - 3
     - 30
     - 3
     - 11
     - 22
     - 5
     - 8
     - 1
     - 7
     - 6
     - 2

Cost. Power: the spare cells draw 0.0118 mW on the workload at TT
(``runs/power_groups.csv``), nearly all of it in the spare flip-flops, whose
clock gates are mostly off. Timing: the spares carry no signal; what they
changed is the placement and the clock tree that the flow built around them
(below). Area: 93.9 um2 of cell area.

What a metal-only change can take
---------------------------------

``runs/spare_reach.csv`` gives, for each unit, the spare gates and flip-flops
within 25 um of any of its cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - inv
     - buf
     - nand2
     - nor2
     - and2
     - or2
     - ao21
     - oa21
     - ao22
     - xnor2
     - flop
   * - ``u_array``
     - 72
     - 144
     - 72
     - 72
     - 108
     - 36
     - 36
     - 36
     - 36
     - 36
     - 36
   * - ``u_requant``
     - 86
     - 172
     - 86
     - 86
     - 129
     - 43
     - 43
     - 43
     - 43
     - 43
     - 43
   * - ``u_act_feed``
     - 27
     - 52
     - 24
     - 24
     - 36
     - 12
     - 12
     - 12
     - 12
     - 12
     - 14
   * - ``u_weight_feed``
     - 82
     - 164
     - 82
     - 82
     - 123
     - 41
     - 41
     - 41
     - 41
     - 41
     - 41
   * - ``u_act_mem``
     - 20
     - 36
     - 18
     - 18
     - 24
     - 8
     - 8
     - 8
     - 7
     - 7
     - 10
   * - ``u_weight_mem``
     - 58
     - 116
     - 58
     - 58
     - 87
     - 29
     - 29
     - 29
     - 29
     - 29
     - 29
   * - ``u_pool``
     - 64
     - 128
     - 64
     - 64
     - 96
     - 32
     - 32
     - 32
     - 31
     - 32
     - 32
   * - ``u_intake``
     - 18
     - 36
     - 18
     - 20
     - 30
     - 10
     - 10
     - 10
     - 10
     - 10
     - 9
   * - ``u_sequencer``
     - 24
     - 48
     - 24
     - 24
     - 36
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - ``u_apb``
     - 24
     - 52
     - 26
     - 26
     - 39
     - 13
     - 12
     - 13
     - 12
     - 12
     - 13
   * - ``u_regs``
     - 30
     - 60
     - 30
     - 30
     - 45
     - 15
     - 15
     - 15
     - 15
     - 16
     - 15

ECO 1 of release 1.2, mapped onto the mix (its AND3 as two AND2, AND4 as three
AND2, NOR3 as NOR2 and OR2, AND2x4 as AND2, 30 tap buffers as buffers), needs
11 NOR2, 8 AO21, 7 AO22, 6 XNOR2, 22 AND2, 5 OR2, 3 NAND2, 1 OA21, 3 INV, 30
buffers and 2 flip-flops, and every kind fits within 15 um of the pool's
control registers, with the smallest margin on AO21 (12 for 8). Nothing is
claimed about the timing of such a change: release 1.2 closed its last
18.9 ps with a resize and threshold swaps, which a metal-only change cannot
make, and the next release's change is where that is shown.

Closure
-------

The first layouts with spares showed four effects, each traced to its cause
and mended in the flow. Figures are the flow's own unless marked as sign-off's
(runs t1 to t5 in ``runs/runs.rst``).

**Spare flip-flops on the ungated root grew the clock tree.** With every spare
flip-flop's clock on the ``clk`` port net before the tree (t1), the tree
builder made 1,183 ``clk`` buffers (954 leaf buffers), against 923 in release
1.1, and sign-off read 5.83 mW of clock network power and a register skew of
41.4 ps. Trees built at the tree stage on the same placement with the spare
flip-flops taken off again gave 1,137 to 1,270 buffers, and a placement
without spares 851; with the spare flip-flops moved onto the clock gate of
their nearest gated register the tree stage gave 930. The 46 scattered sinks
joined the root's own clusters. The stage now connects each spare flip-flop
to that clock gate (t2): 1,077 buffers, 881 of them leaf buffers.

**Setup repair on the global routes sized every cell.** At global routing one
end failed by 19 ps, and the layout tool's setup repair then sized every cell
for slack and area: 9,078 cells, 2,474 of them up, and the x4 flip-flops went
from 59 to 358. That cost about 0.2 mW of register power, and t2 read
17.21 mW of logic and clock power at sign-off against the 17.2 mW target.
Repair at that stage is now kept to the cells of failing paths (an option of
the layout tool's own, in ``tools/layout_options.tcl``): 78 x4 flip-flops, and
16.97 mW in t3.

**The threshold stage gave up on ends that its cell search did not reach.**
On t1 and t3 an end missed its limit after a pass although no swapped cell
lay on its path, on the path's nets or on its leaf clock net. The stage now
steps back the swapped cells of the end's fan-in cone (12 levels) and the
cells that load the cone's nets, and the cells of earlier passes, before it
stops.

**The routed register skew ended at the tree's bound.** The tree builder's
report (CTS-0911) shows its 30 ps bound taken up by the reserve it keeps for
routing, so the routed tree of t3 read 30.24 ps at sign-off. A bound of 45 ps
gave 916 buffers but a routed spread of 39.6 ps in the flow's own
extraction (t4), and clusters of up to 40
sinks within 50 um gave 821 buffers and 41.2 ps at the tree stage, so both
were left. The ECO stage now trims the skew after routing: while the
registers' extracted arrivals spread over 27 ps, the leaf buffer of the latest
register moves from RVT to LVT, which keeps its footprint and wires. In r7 four
leaf buffers moved and the spread fell from 29.7 to 26.7 ps in the flow's
timing; sign-off read 27.8 ps.

A lower hold margin at global routing (8 ps for 15) was also tried (t5). It
saved 388 cells but left the flow's hold slack at 7.5 ps, and the hold
buffers that remain are real misses of the array's neighbour-to-neighbour
paths, so it was not taken.


**Two targets stayed open on that layout, and their common cause was found in
the array's clock.** With r7's layout, commit ``adae6dd`` (runs r7 and r8 below
the line in ``runs/runs.rst``), the placed cells without spares (77,326) and
the ``clk`` tree buffers (1,077) were over their targets. Of its 5,171 hold
buffers, 1,071 stood before the drain registers of the processing elements,
which copy the accumulator through one inverter. Each element has two clock
gates, one for its operands, product and accumulator and one for its drain
register; the placer put each near its own registers, and the tree builder
then hung them under different branches of the tree, so that the copy's
launch and capture clocks shared little more than the trunk. On one such
copy, at the fast corner with the placement's wires, the launch clock
reached its register at 168 ps (early) and the capture clock its register at
206 ps (late), and the 5% early and late derates on the unshared branches
made about 15 ps of that, against the about 30 ps that clock-to-output, the
inverter, the hold time and the 8 ps uncertainty leave. Hold repair therefore padded about half of the 2,048 drain inputs,
and with the 15 ps margin at global routing (3,026 of the hold buffers came
from that stage) also many that met. The tree stage now places each
element's drain gate beside its compute gate before the tree is built, so
that both hang on one leaf (t7): hold buffers 5,171 to 3,917, 1,263 fewer
placed cells, register skew at the tree stage 29.9 to 20.6 ps, and logic and
clock power 17.10 mW at sign-off.

**The freed skew paid for a cheaper tree.** With the gates paired, the tree's
count was tried against its leaf driver and slew aim on the same placement
(t9 to t13): x8 leaves took 1,108 buffers at 60 ps, 1,035 at 70 ps and 781 at
75 ps (961 with 38 ps of skew at 80 ps); x10 leaves took 1,034 at 60 ps, 980
at 65 ps and 942 at 70 ps, but at 70 ps the clock network drew 6.28 mW and
logic and clock 18.03 mW at sign-off (t12), over both targets. The tree now
aims at 75 ps with x8 leaves (t13). Sign-off's clocks check bounds the
clock-pin slew at 60 ps at the typical corner; t13 read 46.5 ps there.

**The skew trim stopped at a clock gate.** t13's routed registers spread over
30.5 ps, and the trim found no buffer to move: a clock gate drove the latest
register itself, since the tree builder leaves small gated branches without
a buffer. The trim now moves such a gate from RVT to LVT as it does a leaf
buffer; on t13 it moved 20 buffers and 4 gates and the spread fell to
27.0 ps. The spare check had refused the same kind of leaf for
``spare26_flop_0``, whose clock gate drives its registers itself; it now
takes a clock gate as a leaf driver where the path reaches ``clk`` through a
clock tree buffer, and fails where it does not::

  spare check: spare26_flop_0: CLK traces to port clk through no clock tree buffer
  spare check: 1 finding
  spare check: FAIL

(from a scratch copy of the final database in which that gate's clock pin was
moved onto the ``clk`` port net).

**A port path missed at sign-off that the flow read as met.** On t13 sign-off
read setup at -6.3 ps from ``patch_tdata[83]`` to the intake's skid
register, where the flow read +5.3 ps: 4.3 ps of the difference lay in the
latency of the register that the port budgets follow (each timer picks the
register nearest its own mean arrival) and 8.3 ps in the input path, a port
delay cell and a long wire with slews of 100 to 155 ps. Register-to-register
paths agreed within a few ps. The routed repairs and the threshold stage now
time every late port budget 12 ps tighter (t14): the repair moved that path's
buffer to LVT, and sign-off read setup +7.5 ps and hold +12.4 ps.

Concurrent make calls
---------------------

Release 1.2's record found that two make calls at once in one build folder
could collide on a content stamp: both wrote the same ``.sum.new`` file, and
one renamed it away from the other. Each call now writes its stamp through a
temporary file of its own and renames it into place, and every flow stage,
synthesis and the GDS merge run under a lock on the build folder (``flock
-n``), so a call that would start a stage while another call runs one stops
at once with a message.

The case was shown on a fresh clone of ``d946151`` with an empty build folder.
A first ``make synth`` started synthesis, and a second, started three seconds
later, stopped::

  synthesis: another make call is running a stage in build/oatmeal_vqa, so this call stops
  make: *** [Makefile:70: build/oatmeal_vqa/stamps/synth.done] Error 1

The first then finished (exit 0). Eight ``make synth`` calls started together
on the built folder, each rewriting the synthesis stamp, all ended with exit
0, and the stamps folder held ``synth.sum``, ``synth.done`` and the lock file
alone.


Checks
------

Every project check passed in r9: the spare check, drain stage slacks (spread
28.9 ps), clone record (51 clones of 16 registers), clock reports in both
modes at both corners, design and scan check of the floorplan and the final
database (15 ``clk`` chains of 1,124 or 1,125), SLVT share 3.9%, SRAM power,
scan shift simulation of the final netlist (16 chains, 16,955 flip-flops, the
46 spare flip-flops among them), four-state reset simulation of the RTL and the
final netlist, counter proof, result ring and array enable checks, equivalence
of the synthesized and final netlists with the RTL with the spares in place,
cell origin, clock tree and power groups. Each check that the project writes
still fails on its planted fault (``make check-faults``, ``make
spare-faults``, the inside and counter checks' own faults).

The spare check on its three planted faults, from a copy of the release
layout::

  spare check: spare1_nand2_0: placed at 47.628 17.280, planned at 47.466 17.280
  spare check: FAIL
  spare check: spare2_and2_0: output Y is not open: it reaches fault_load/A
  spare check: spare2_and2_0: output Y reaches other pins in spare_edits_loaded.v over net fault_loaded_output
  spare check: FAIL
  spare check: spare3_xnor2_0: not in the database spare_edits_removed.odb
  spare check: spare3_xnor2_0: not in the netlist spare_edits_removed.v
  spare check: FAIL

Sign-off took the spares with no entry of its own. Settlement run s1 ran
``signoff run --only equiv,rtl,structure`` with its own ``--out`` on the first
netlist with spares (the t1 layout after its tree, written as DEF, with a
scratch copy of the configuration naming that DEF): structure 7 of 7, equiv 6
of 6 and rtl 7 of 7, with the existing ``[[inserted]]`` entry holding
``scan_en`` at 0. The layout work went on from there.

The SLVT planted fault had to pass over ``dont_touch`` cells, because the
layout tool refuses to swap a spare's master (``5ca4a98``).


Open
----

- The tree builder's buffer count moves by hundreds with small changes of
  placement or settings: 851 to 1,270 at the tree stage on placements of the
  same netlist, with and without spares, and 781 to 1,035 between slew aims
  of 60 to 80 ps on one placement (80 ps gave 961). The 75 ps aim was chosen
  on this placement; a change before the tree may move the count past 1,000
  again.
- The 12 ps margin on late port budgets in the routed repairs comes from one
  path's difference between the flow's timer and sign-off's (t13). Sign-off
  read the port paths at +7.5 ps on this layout; no bound on that difference
  is claimed for others.
- The register clock slew at the slow corner read 76.3 ps at the tree stage under the
  75 ps aim; sign-off bounds it at the typical corner (60 ps), where it reads
  46.5 ps.
- The locked testbench reads its cases from ``build/eco1/src/tests/cases``
  unless told, so every bench run passes ``+cases=tests/cases``.
- The build folder's lock covers flow stages only; a call that reads the
  final database is not stopped while another rebuilds it.
- The other open items of release 1.2 stand: ``COLUMNS`` = 8 against about
  80,000 cells, SRAM figures as estimates, five surviving mutants answered in
  ``runs/mutants.rst``, and layout equivalence resting on 16 reset rounds.
