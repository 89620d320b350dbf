=============
Design review
=============

The plan was reviewed before any design work against the requirements alone.
Each finding below was shown with a concrete failing case, worked by hand
calculation, so its figures are estimates. Findings R1 to R12 came from the
first review. S1 to S5 came from a second reading of the plan and the
requirements. The fix is in the specification or the interface description,
and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One array-wide drain capture lets column ``c`` be selected only ``c``
       cycles later, so column 7 is written 15 cycles after the capture (17 at
       ten columns) against the limit of 11.
     - high
     - The tile end runs as a wave along the columns. Each column is captured,
       bias-loaded and selected by its own wave bit, so each word is written 7
       cycles after its own capture.
     - drain-latency assertion in the requantizer, every bench run; stage-slack
       table
   * - R2
     - A first stage cut put a 48-bit rounding add and a 48-bit shift in one
       cycle and left a bare register-to-macro cycle, a spread of over 300 ps
       between drain stages against the limit of 70 ps.
     - high
     - Stages cut by logic depth: the rounding half is a compressor row, one
       carry-propagate add, the shift alone, transport folded into the last
       logic cycle.
     - stage-slack table at placement and sign-off
   * - R3
     - At true size a 110 um northwest leg holds about ten macro slots with
       5 um channels, not twelve, and macros on its north edge cannot face the
       array.
     - high
     - Slots planned at true size, six activation and both queue macros in the
       northwest leg, two activation macros on the west edge; aspect ratio
       chosen to fit, each region's density reported.
     - floorplan density report; placement target check in CI
   * - R4
     - A registered ``score_tready`` reaches the pool one edge late, so a beat
       taken at one edge is taken again at the next.
     - high
     - ``score_tready`` enables the score output registers directly; those
       registers sit at the south pins. ``patch_tready`` stays registered behind
       a two-entry skid buffer.
     - bench run ``stalls`` with stream protocol assertions
   * - R5
     - With a toggle handshake, a core reset alone makes the next APB write
       complete without effect, or replays the old one; an APB reset alone makes
       a phantom request.
     - high
     - Four-phase level handshake; each reset clears the other half through a
       synchronizer; while the core is in reset every transfer completes at once
       with ``apb_pslverr``; minimum reset length 100 ns.
     - bench reset runs: each reset alone mid-transfer, access in the first
       cycle after each reset, both at minimum length, reset sweep across an APB
       transfer
   * - R6
     - Operand registers have no reset, so after a mid-tile reset PE(7,7) adds
       14 stale products before the first real one; scan shift leaves the same
       state.
     - high
     - Every patch starts with a flush of ``8 + COLUMNS`` cycles of zeros and a
       preload wave; every hand-placed clock gate has its reset ORed into the
       enable.
     - bench core-reset run followed by a bit-exact patch; four-state reset
       simulation; scan shift simulation followed by a reset and a patch
   * - R7
     - The drain cannot stall, so with ``score_tready`` low a later score is
       dropped or overwrites the held beat; a window over 128 results cannot be
       formed; a zero weight sum has no defined score.
     - high
     - Four-entry score FIFO with a credit to the sequencer; windows cut to the
       whole frames held and flagged CUT; a zero weight sum gives 0 and ZERO.
     - bench runs ``held``, ``window_long``, ``zero_weight``
   * - R8
     - With acc = 2^31 - 1 and scale = 65,535, adding the rounding half at a
       shift of 33 or more wraps a 48-bit sum.
     - medium
     - Product, rounding half and shift in 49 bits; shift 0 to 48; rounding
       constant ``(1 << shift) >> 1``.
     - bench run ``requant`` against the reference model
   * - R9
     - At a layer boundary the last writes and the next layer's first reads fall
       on one single-port side, and a short layer can read a word before it is
       written.
     - medium
     - A layer's first read waits for the previous layer's last write.
     - access assertions in the memories, every bench run
   * - R10
     - Layer 1 needs two or three patch-queue reads in some cycles, on macros
       that the intake also writes.
     - medium
     - Four-row buffer filled by one read per image row; the two halves of a row
       in different macros, read together; feeder reads take precedence over
       intake writes.
     - access assertions; bench ``stalls`` and ``workload``
   * - R11
     - Eight requantizer lanes take about 17,000 cells, not the 10,000 planned.
     - medium
     - Budget 17,000; register after compression, not after partial products.
     - cell count by unit at the first synthesis
   * - R12
     - Each SRAM's Liberty charges about 4 mW at 1.485 GHz when its clock runs,
       so a grid sized for 3 mW each is too small.
     - medium
     - Each SRAM's clock is gated by its chip enable; every SRAM counts 3 mW on
       top of its Liberty power, and the grid is sized for that.
     - sign-off power and IR runs
   * - S1
     - Layer 1 feeds unsigned luma into the signed multiplier, so a flat patch of
       128 reads as -128 and bright patches score wrongly while the model, built
       from the same plan, agrees.
     - high
     - The feeder inverts bit 7 of every pixel of a layer that reads the queue,
       and the reference network's layer-1 biases add 128 times each channel's
       weight sum.
     - bench run with the ``luma`` cases
   * - S2
     - A core reset in mid-packet makes the parser take a pixel beat as a header
       and misaligns every later packet.
     - high
     - A packet is queued only when ``patch_tlast`` falls on its 65th beat;
       otherwise every beat through the next ``patch_tlast`` is dropped, so the
       stream is aligned again after one packet.
     - bench core-reset run in mid-packet; ``malformed`` cases
   * - S3
     - Accumulators load a bias only when a wave passes, so the first tile after
       a network change, or after a reset, starts from the old network's bias.
     - high
     - Every patch starts with a preload wave carrying the first tile's biases,
       whose drained words are not written.
     - bench run with the ``reprogram`` cases
   * - S4
     - A stall of the array during a wave could repeat a column's word or send a
       stale one first.
     - high
     - The drain select is the register of wave bit AND array enable on the
       ungated clock, and that bit is the word's valid flag through a
       requantizer that never stalls. The array is enabled for the whole patch,
       so no stall falls inside a wave.
     - drain assertions in the requantizer; bench ``stalls``
   * - S5
     - Host writes to weights or descriptors during a patch have no stated
       outcome, and a 32-bit bus cannot write a 64-bit word at once.
     - medium
     - A weight window commits each 64-bit word on the write of its upper half;
       weight, descriptor and LAYERS writes are refused with ``apb_pslverr``
       unless the block is idle; CONTROL.RUN pauses between patches.
     - bench APB run while the array runs

Functional ECO 1
================

Functional ECO 1 (release 1.2) changes the score of a window whose weights
sum to zero (R7) to the unweighted mean of its kept results. The ECO is made
on the routed release 1.1 layout. The findings below come from the review of
its plan against the requirements, the specification and the pool RTL. The
fixes are in the specification (section Output pool), the ECO's RTL patch and
its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - After a reset, frame 16 arrives as three patches with scores 256, 512
       and 768 (Q8.8), all weights 0 and WINDOW 1. The ring has not wrapped,
       so nothing is cut, all three are kept (FRAMES 1) and the mean is 512. A
       rule of "nothing kept when every held entry is in one frame" gives 0,
       and a model and RTL built from it would agree, so the bench could not
       see the fault.
     - medium
     - No kept entry is defined as FRAMES = 0, which needs a wrapped ring with
       every held entry in the window's frame. The specification's step 2 is
       corrected.
     - bench run ``+test=zero_mean`` (cases ``zero_mean``: the window above
       before the ring wraps, SCORE 512, FRAMES 1, ZERO set; ``zero_wrap``: a
       FRAMES 0 window after more than 128 results, SCORE 0, ZERO set); the
       model's self-checks
   * - E2
     - A zero-weight window skips the divider in release 1.1. Any design that
       divides for it delays the next patch start by at least 16 cycles, and
       the ``zero_weight`` case has five such windows. Cycles per patch stay
       unchanged only because the throughput workload has no zero-weight
       window.
     - medium
     - The added latency is stated in the specification, at most 151 cycles
       for a window score and for a patch start. A zero-weight run reports its
       own cycles per patch, apart from the workload's.
     - bench run ``+test=workload`` (``bench_patch_cycles`` stays 5,177);
       bench run ``+test=zero_cycles``, which reports
       ``bench_zero_weight_patch_cycles`` (5,450) and fails above 65,536 /
       COLUMNS
   * - E3
     - A one-pass design carries each score through two more stages and keeps
       group and total sums of scores and counts, about 94 registers and 470
       cells. That is over the ECO's cap of 200 added cells and puts new
       clock load on a frozen clock tree.
     - medium
     - A second walk with unit weights through the same walk, accumulators
       and divider, a few dozen cells and one flip-flop behind the divider's
       existing clock gate.
     - ``cells_added`` goal of the ECO's sign-off configuration; its
       ``frozen`` check keeps the clock tree, one new sink aside
   * - E4
     - An ``except`` entry for filler or decap cells in the ``frozen`` check
       matches no change, because the check skips physical-only cells, so the
       check fails. Removing a start cell fails its placement rule.
     - medium
     - No filler entry. The ECO adds cells and rewires, and a start cell that
       must go is named under ``except`` with its reason.
     - ``frozen`` check of the ECO's sign-off configuration under the
       release bars

Release 1.3
===========

Release 1.3 folds ECO 1 into the RTL and lays the block out again with spare
cells, so that a later change can be made in metal alone. The plan for it was
reviewed before filing by a reviewer who had no part in it. The reviewer was
given the requirements, the specification, release 1.2's record, the flow
scripts and sign-off's help, and worked cases by reading. The fixes are in the
specification (section Spare cells), the flow and the spare check.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The spare flip-flops must exist before the clock tree is built. The
       tree builder moves each sink's clock pin onto its leaf net, the chain
       restitch reconnects every scan input, hold repair buffers scan inputs,
       and supply connection skips ``dont_touch`` cells. The layout tool
       refuses each of these on a ``dont_touch`` instance, so spares kept
       ``dont_touch`` throughout stop the flow at the clock tree.
     - high
     - Supplies are connected at insertion and the spares are placed with
       fixed status. The spare flip-flops lose ``dont_touch`` only while the
       tree builder, the restitch and hold repair run. The spare check proves
       place and master at the end.
     - the flow through GDS with spares; spare check and its planted faults
       of a spare moved and a spare removed
   * - P2
     - With the SRAM channels kept free of clusters, a hold buffer at the
       north end of an 11.1 um northwest channel is 70 to 88 um from a legal
       cluster site. The pool's phase and count registers stood in the lower
       weight channel, more than 25 um from the strip below the banks. The
       target of every placed cell within 25 um of a spare cannot be met.
     - high
     - Only the halos and the hold-buffer band along each SRAM pin edge are
       kept out. The pool's clusters may stand in a channel. Reach is measured
       over the logic cells outside the SRAM channels.
     - reach figures of the spare check in release run r8
   * - P3
     - ECO 1's 4 AND3, 3 AND4, 1 NOR3 and its AND2x4, rebuilt from the mix,
       come to about 66 gates, among them 10 NOR2, 8 AO21 and 7 AO22 against
       about 6 of each in 60 spares. Its 30 tap buffers return at 25 um, and
       its last 18.9 ps closed only with a resize and threshold swaps, which
       metal alone cannot make.
     - high
     - The pool's target is set by kind from ECO 1 mapped onto the mix, about
       66 gates and 30 buffers within 15 um of its control registers. The
       release record claims capacity by kind and no timing.
     - pool count of the spare stage, which stops when short; pool table of
       the spare check
   * - P4
     - If sign-off cannot take registers that have no RTL counterpart, a
       pending row whose reason starts with ``tool:`` leaves the verdict
       SIGNOFF OPEN, and SIGNOFF PASS under the release bars can never be
       met.
     - medium
     - The means are settled on the first netlist with spares, in a sign-off
       run of ``equiv``, ``rtl`` and ``structure`` alone. The release's
       acceptance states the rule: that row open alone, the project's own
       check in its place, and the README saying so.
     - settlement run s1 (structure, equiv and rtl passed with the spares in
       place and no entry for them); release run r8
   * - P5
     - A spare flip-flop has its clock on the tree, its scan input and enable
       on the chain and its output on the next scan input. Inputs tied and
       outputs open therefore fails on every spare flip-flop, and a planted
       loaded output cannot be told from a correct flip-flop.
     - medium
     - The check's rules are stated by kind. Gates have every input tied and
       the output open. Flip-flops have data tied, the clock on a leaf, scan
       on the chain and the output on the chain only. The loaded-output fault
       is planted on a gate.
     - spare check's planted fault of a spare gate with a loaded output

Metal-only ECO 2
================

ECO 2 (release 1.4) adds CONTROL.WEIGHTED_ONLY and makes the change on the
routed release 1.3 layout from its spare cells and new wires alone. Its plan was
reviewed before filing by a reviewer who had no part in it. The reviewer was
given the requirements, the specification, release 1.3's record and spare
table, the RTL, the spare stage and check, release 1.2's ECO scripts and
sign-off's help, and worked cases by reading. The fixes are in the
specification (sections Output pool and Spare cells), the bench patch and the
ECO's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - The design description holds twelve bench runs, sign-off's most. Five
       new runs for the bit give the ECO's bench 13 to 17, so its ``design``
       check fails and neither configuration can pass.
     - high
     - The cases go into the existing runs ``zero_mean``, ``zero_cycles``,
       ``apb``, ``core_reset`` and ``reset_sweep``. ``zero_cycles`` prints a
       second FIGURE line for the cycles per patch with the bit set.
     - ``design`` and ``bench`` of the ECO configuration; goal
       ``bench_zero_weight_only_patch_cycles``
   * - Q2
     - Release 1.3's CI took about 28 minutes, and release 1.2's ECO steps
       about 7.5 with eight threads, four of them its early sign-off. With the
       spare check on a second layout CI comes to about 36 minutes.
     - medium
     - The ECO's early sign-off stays out of CI. Its placement, taps and
       constraints are release 1.3's, which CI's early sign-off of the base
       judges, and the ``frozen`` check holds the placement.
     - CI dry runs of release 1.4
   * - Q3
     - The spare stage sets ``dont_touch`` on each cluster's tie nets. The
       database refuses to take the spare flip-flop's data input off its low
       tie, so the ECO stage stops at its first edit.
     - high
     - The protection comes off the used spares, their clusters' tie nets and
       the nets they join while the edit runs, and goes back after it.
     - ECO stage ``7_1_eco_edit``
   * - Q4
     - The specification (section Spare cells, Use in a metal-only change)
       keeps a used flip-flop on its clock. No spare near the registers sits
       under a gate that is enabled on CONTROL writes and in reset, so a
       WEIGHTED_ONLY register on its own clock misses writes.
     - high
     - The rule now lets the clock pin move onto a nearby leaf that no gate
       stops, with the ``except`` entry that a run shows to be needed and the
       hold check of the flip-flop's two scan hops.
     - ``frozen`` and ``slack`` of the ECO configuration; hold of the two
       scan hops in the ECO record

Release 1.5
===========

Release 1.5 lays the block out again for a second speed grade, with the core
clock at 1.6 GHz, signs the one layout off at 1.6 GHz and at 1.485 GHz, and
folds ECO 2 into the RTL. Its plan was reviewed before filing by a reviewer
who had no part in it. The reviewer was given the requirements, both limits
files, the specification, the records of releases 1.1, 1.3 and 1.4, the
stage-slack, cell, clock and power tables, the constraints, the sign-off
configuration, the Makefile and CI, the flow's threshold, repair, clock tree
and spare stages, the RTL of the processing element, the requantizer lane and
the sequencer, ECO 2's patches and design files, the kit's SRAM timing and
sign-off's help, and worked cases by reading. The fixes are in the plan, the
sign-off configurations and design files, the make targets and CI, and the
specification (section Drain path).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The budget of 17.2 mW at 1.485 GHz leaves 0.72 mW over release 1.4.
       A layout closed at 625 ps spends it before any SLVT: the threshold
       raises that it gives back (up to 0.45 mW), sizing for a miss of 19 ps
       (0.2 mW in release 1.3's run t2) and the spare flip-flops on ungated
       leaves (about 0.16 mW). Filling the SLVT cap would cost about 0.96 mW
       more. One layout is judged at both grades, so a power miss fails both.
     - high
     - The headroom is shared out among these from the first 1.6 GHz
       placement, and power is measured on the workload at each closure run.
       If the new layout misses, the README names the layout that is signed
       off at each grade.
     - power at each closure run and the layout named per grade, in
       ``runs/release_1_5.rst`` and the README
   * - G2
     - ``design.json`` gives ``clk`` at 0.6734 ns to the bench and the power
       workload, 7.7% longer than the period of the 1.6 GHz constraints, so
       sign-off's ``power`` check fails in the 1.6 GHz configuration. The runs
       of ECO 2's design file read their cases from ``build/eco2/src``, which
       nothing builds once the ECO is folded in.
     - high
     - A second design file, ``design_1600.json``, with ``clk`` at 0.625 ns
       and the same runs, for the 1.6 GHz configuration. Every run reads its
       cases from ``tests/cases``.
     - ``power``, ``design`` and ``bench`` of the sign-off configuration
       ``oatmeal_vqa_1600``
   * - G3
     - ``runs/signoff.csv`` holds release 1.3's setup of +7.5 ps. The new
       layout has at least +48.4 ps at 673.4 ps, 40.9 ps off against a bar of
       13.5 ps, and the file has no rows for the 1.6 GHz configuration, so
       ``record`` fails under the release bars.
     - high
     - A record run of both configurations on the release layout, with
       ``runs/signoff.csv`` committed from it, before the release run.
     - ``record`` of both configurations in the release run, against
       ``runs/signoff.csv`` from the record run
   * - G4
     - The deciding-cycle check runs only in ECO 2's targets, on the ECO's
       patched copy of the sources. The ports show the deciding cycle only to
       within a cycle, so no other check holds it. At 625 ps the path of
       WEIGHTED_ONLY from the register block to the pool loses 48.4 ps of
       slack, and a copy of the bit registered beside the pool applies a write
       one window late while the bench still passes.
     - high
     - The check and its planted bypass move into the base make targets, CI
       and the project checks, on the repository's RTL.
     - ``make decide-check`` with its planted bypass seen failing, in CI and
       the project checks
   * - G5
     - The specification's drain bound of 11 cycles reads as headroom for
       closing the drain stages at 625 ps. With the sequencer's counts kept,
       a register added to drain stage 6 writes a layer's last word in the
       cycle of the next layer's first read on the same side, and the word is
       lost.
     - high
     - The drain stays at seven cycles, which the sequencer's counts assume.
       Logic moves only between stages 1 to 6, and each stage's miss of 13
       to 42 ps at 625 ps is closed within its cycle.
     - the locked bench against the model's cases, every run
