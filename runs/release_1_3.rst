Release 1.3
===========

Release 1.3 is the block's next revision. It has release 1.2's function from
its RTL, and its layout, built afresh, holds spare cells that a later change
can connect in metal alone. ``rtl/`` and ``tb/`` are release 1.1's files with
ECO 1's RTL and bench changes (commit ``50b67c3``), the model carries ECO 1's
change and wrote the test cases again, identical to the ECO copy's. The flow,
constraints, floorplan and outline are release 1.1's, apart from the spare
stage and the changes listed under Closure.

Release 1.3 is commit ``adae6dd``. Run r8, on a clean checkout of it with eight
threads, ran ``make final`` (5 minutes 43 seconds), then ``make signoff
SIGNOFF_FLAGS=--release`` (55 minutes 22 seconds), which ran the sign-off and
then the project's own checks and ended with exit status 0, then ``make
views`` (9 minutes 43 seconds). The verdict was SIGNOFF PASS under the release bars:
29 checks passed and five had nothing to judge (frozen, antenna, rebuilt,
levels, faults), and the record check compared 21 figures with r7's
``runs/signoff.csv`` and passed. Every project check passed, and every table
that they wrote in ``runs/`` equals the committed one byte for byte. ``make
final`` rebuilt r7's layout byte for byte (SHA-256):

- ``5_5_threshold.odb``:
  ``7d987a0b477e0d6dcb9e071461f59da1f05d9ad276a3db78d066721191552987``
- ``6_final.def``:
  ``8a82e4dfe3d56b9db22865078a9a26977eb8fccb2a91e909f566416be7207ea4``
- ``6_final.v``:
  ``af5d3daa35e1871cd5926be9594d8445608bf6a18942592ed0e3ce5bf920d78f``

``make views`` built every hand-off view from that layout and passed every
check (``views check: every view passed``): 1,980 port slacks compared with the
project's constraints in both modes at every corner, largest difference
0.0015 ps, and the largest ``clk`` insertion 414, 292 and 224 ps at SS, TT and
FF (424, 299 and 228 ps in release 1.1).

A CI dry run of ``.ci/run`` from a fresh clone of ``adae6dd`` with an empty
home folder passed 14 of 14 steps in 27 minutes 23 seconds with four threads,
beside r8. The flow step now builds to the final database and GDS (460 s),
and the spare check (4 s) and its planted faults (16 s) are new steps; the
nine ECO 1 steps left with the ECO.

Run r7, ``make signoff SIGNOFF_FLAGS=--record`` on ``8649581`` with eight
threads (53 minutes), gave SIGNOFF PASS with 28 checks passed and six with
nothing to judge (frozen, antenna, rebuilt, levels, faults, record) and wrote
``runs/signoff.csv``; every project check passed, and every table in ``runs/``
comes from it. Its bench read the test cases from a release 1.2 build folder
(``build/eco1/src/tests/cases``, the locked testbench's default, identical to
``tests/cases`` by ``diff -r``); from ``3cd66b9`` on, every bench run names
``+cases=tests/cases``.

Lines from the sign-off report of r8::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 612 s
  PASS  power        4 of 4 items passed, 1346 s
  PASS  clocks       16 of 16 items passed, 1665 s
  PASS  equiv        6 of 6 items passed, 1776 s
  PASS  rtl          7 of 7 items passed, 1918 s
  PASS  drc          3 of 3 items passed, 2854 s
  PASS  mutants      2 of 2 items passed, 3000 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Targets
-------

Release 1.2's figures come from its runs r5 and r6; release 1.3's from r7,
and the sign-off row from r8.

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
     - SIGNOFF PASS under the release bars, 29 passed, record 21 of 21; every project check; views checked
     - r8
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
     - 966 in 46 clusters, 1.23% of 78,292; every cluster holds the whole mix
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
     - 77,326, **open** (Open, below)
     - ``runs/cell_figures.csv``
   * - worst setup / hold at sign-off
     - +7.9 / +12.9 ps
     - not negative
     - +4.7 / +9.1 ps
     - sign-off
   * - logic and clock power, workload, TT
     - 16.99 mW
     - at most 17.2 mW; the spares' own share reported
     - 16.97 mW; spares 0.012 mW
     - sign-off ``goals``, ``runs/power_groups.csv``
   * - clock network power; ``clk`` buffers
     - 5.33 mW; 923
     - at most 5.6 mW; at most 1,000
     - 5.15 mW; 1,077, **open** (Open, below)
     - ``runs/power_groups.csv``, ``runs/clock_tree.csv``
   * - register clock skew on ``clk``
     - 30.4 ps
     - within 30 ps
     - 27.8 ps
     - sign-off ``clock_skew_ns``
   * - SLVT share of placed cells
     - 5.7%
     - at most 7%
     - 4.6%
     - SLVT check
   * - hold buffers that drive only scan inputs; delay cells outside hold
     - 319; 0
     - at most 1,000; 0
     - 361; 0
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
     - 30.6 ps
     - ``runs/stage_slack.csv``
   * - static IR drop
     - 1.13%
     - within 3% per rail
     - VDD 1.14%, VSS 1.07%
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
     - 14 steps, 27 min 23 s with four threads beside the release run; the flow step now builds to GDS (+1 min) and the nine ECO steps left with the ECO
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
rows of 3.94 and 3.62 um (2.04 um2). The spares take 93.9 um2, 0.74% of the
12,661 um2 of cell area, and 966 is 1.23% of the 78,292 placed standard
cells.

Every spare flip-flop takes the clock gate of its nearest gated register and
is on a ``clk`` chain: the 15 ``clk`` chains hold 1,124 or 1,125 flip-flops
(1,121 or 1,122 in release 1.1), and the ``pclk`` chain 93. Each flip-flop's
clock gate, leaf buffer, chain and position are in ``runs/spare_cells.csv``.

Reach (``runs/spare_reach.csv``): 77,323 logic cells, 67,748 of them outside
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

Cost. Power: the spare cells draw 0.0117 mW on the workload at TT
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
     - 171
     - 84
     - 84
     - 126
     - 42
     - 42
     - 42
     - 42
     - 42
     - 42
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
     - 13
   * - ``u_weight_feed``
     - 82
     - 164
     - 82
     - 82
     - 123
     - 41
     - 41
     - 40
     - 41
     - 41
     - 41
   * - ``u_act_mem``
     - 20
     - 37
     - 17
     - 16
     - 24
     - 8
     - 8
     - 8
     - 7
     - 7
     - 10
   * - ``u_weight_mem``
     - 54
     - 110
     - 56
     - 56
     - 86
     - 29
     - 29
     - 29
     - 29
     - 30
     - 27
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

Every project check passed in r7: the spare check, drain stage slacks (spread
30.6 ps), clone record (51 clones of 16 registers), clock reports in both
modes at both corners, design and scan check of the floorplan and the final
database (15 ``clk`` chains of 1,124 or 1,125), SLVT share 4.6%, SRAM power,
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

- Placed standard cells without the spares: 77,326 against at most 76,000.
  The growth over release 1.2 is mostly hold buffers (5,171 against 3,584;
  2,173 of them before array registers against 939), on the array's
  neighbour-to-neighbour paths, whose registers now fall under more and
  smaller leaves, and the clock tree (1,095 buffers against 951). Confining
  setup repair at global routing saved 121 cells and was taken; a hold margin
  of 8 ps at global routing saved 388 more but left 7.5 ps of hold in the
  flow (t5) and was not taken; leaving hold repair out of the tree stage, run
  on r7's placement after r8 (t6), saved 219 and kept 2,170 hold buffers
  before array registers. Those real misses of the array's neighbour paths
  under this tree limit the count; the best figure, t5's, is 76,938.
- ``clk`` tree buffers: 1,077 against at most 1,000. Three attempts are
  above: spare flip-flops off the root (1,183 to 1,077, taken), a 45 ps
  bound (916 buffers, 39.6 ps of routed spread) and larger clusters (821
  buffers, 41.2 ps at the tree stage). The cheaper trees break the
  specification's 30 ps skew bound, which is what limits the count. Clock
  network power, 5.15 mW, meets its own target.
- The tree builder's count moves by hundreds of buffers with small changes
  of placement: 851 to 1,270 at the tree stage on placements of the same
  netlist, with and without spares.
- The locked testbench reads its cases from ``build/eco1/src/tests/cases``
  unless told, so every bench run passes ``+cases=tests/cases``.
- The build folder's lock covers flow stages only; a call that reads the
  final database is not stopped while another rebuilds it.
- The other open items of release 1.2 stand: ``COLUMNS`` = 8 against about
  80,000 cells, SRAM figures as estimates, five surviving mutants answered in
  ``runs/mutants.rst``, and layout equivalence resting on 16 reset rounds.

