Release 1.5
===========

Release 1.5 is one new layout, built for a core clock of 1.6 GHz (625 ps) and
signed off at both speed grades on the same files, 1.6 GHz with
``signoff/oatmeal_vqa_1600.toml`` and 1.485 GHz with
``signoff/oatmeal_vqa.toml``. It has release 1.4's function cycle for cycle:
ECO 2 (CONTROL.WEIGHTED_ONLY) is folded into ``rtl/``, ``tb/`` and ``model/``,
and the model wrote ``tests/cases`` again. A patch takes 5,177 cycles at
either grade, so the 1.6 GHz grade scores 309,059 patches per second against
286,846. The two grades' functional constraints differ only in the core
period (``make sdc-grades``).

Release 1.5 is commit ``cf771c1``. Run r14, on a clean checkout of it with
eight threads, passed ``signoff lock``, ran ``make final`` (7 minutes 59 seconds), which
rebuilt r13's layout byte for byte (SHA-256 ``6_final.def`` ``c42d0af1...``, ``6_final.v`` ``c13c1ec7...``,
``5_5_threshold.odb`` ``eaaa7bee...``), then
the two sign-off configurations under the release bars side by side (``make
signoff-base`` and ``make signoff-1600`` with ``SIGNOFF_FLAGS=--release``, the
steps that ``make signoff`` runs one after the other; 59 minutes 48 seconds for both), then ``make
project-checks`` (6 minutes 11 seconds) and ``make views`` (12 minutes 56 seconds). The verdicts:

- ``signoff/oatmeal_vqa_1600.toml`` at 1.6 GHz: SIGNOFF PASS, 29 passed, five with nothing to judge (frozen, antenna, rebuilt, levels, faults), record 22 of 22 against r13;
- ``signoff/oatmeal_vqa.toml`` at 1.485 GHz: SIGNOFF PASS, 29 passed, the same five with nothing to judge, record 22 of 22 against r13.

Every project check passed (exit status 0), and every table that they wrote
in ``runs/`` equals the committed one byte for byte (the checkout stayed
clean). Lines from the release reports::

    oatmeal_vqa_1600
    PASS  slack        36 of 36 items passed, 958 s
    PASS  power        4 of 4 items passed, 1723 s
    PASS  clocks       16 of 16 items passed, 2329 s
    PASS  ir           2 of 2 items passed, 2344 s
    PASS  mutants      2 of 2 items passed, 3572 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS oatmeal_vqa_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    oatmeal_vqa
    PASS  slack        36 of 36 items passed, 883 s
    PASS  power        4 of 4 items passed, 1898 s
    PASS  mutants      2 of 2 items passed, 3557 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS oatmeal_vqa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` built every hand-off view of the layout and passed every
check (``views check: every view passed``): the standalone SDCs of ``func`` at
1.6 GHz, ``func`` at 1.485 GHz and ``shift`` at each corner, 3,666 finite port
slacks compared with the project's constraints in each grade and mode at
every corner, largest difference 0.0010 ps; largest ``clk`` insertion 413.8,
290.1 and 221.4 ps at SS, TT and FF.

Record run r13 ran ``make signoff SIGNOFF_FLAGS=--record`` on the same layout
in ``a2b11fb`` (2 hours 6 minutes): SIGNOFF PASS for both configurations, 28
passed each, with five checks that had nothing to judge (frozen, antenna,
rebuilt, levels, faults) and ``record`` writing each configuration's 20
figures to ``runs/signoff.csv``. Every project check passed and wrote the
tables committed in ``cf771c1``. The planted counter fault's proof hung in sby
after its prove task had failed, with its cover task never started; it was
stopped by hand after six minutes, the check then reported the expected
failure, and the proofs now run under a time-out that fails (``400e2b1``).

Lines from the sign-off reports of r13 (the two items under ``slack`` from
``report.json``)::

    oatmeal_vqa_1600
    PASS  slack        36 of 36 items passed, 847 s
    PASS  coverage     3 of 3 items passed, 1190 s
    PASS  power        4 of 4 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  clocks       16 of 16 items passed, 1965 s
    PASS  mutants      2 of 2 items passed, 3483 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS oatmeal_vqa_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup/func/SS 0.003703 ns (at least 0), patch_tdata[105] to u_intake.g_skid[0].data[105]$_DFF_P_/D
      hold/func/FF 0.00494 ns (at least 0), apb_pwdata[26] to u_apb.hold_wdata[26]$_DFF_P_/D

    oatmeal_vqa
    PASS  slack        36 of 36 items passed, 745 s
    PASS  clocks       16 of 16 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 3249 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS oatmeal_vqa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A CI dry run of ``.ci/run`` from a fresh clone of ``a2b11fb`` (whose code is
the release's but for the proofs' time-out) with an empty home folder passed
the free-space check and 19 of 19 steps in 38 minutes 44 seconds with four
threads, beside r13. The function checks of both grades took 10 minutes 57
seconds, the flow 9 minutes 21 seconds, and the two grades' early sign-off 11
minutes 5 seconds. A dry run of ``bfa337a``, whose code is the release's,
with eight threads on a machine otherwise idle passed 19 of 19 in 29 minutes
38 seconds: the flow took 7 minutes 25 seconds, the function checks of both
grades 7 minutes 8 seconds, and the two grades' early sign-off 8 minutes 11
seconds.

Targets
-------

Release 1.4's figures come from r11 and r12; release 1.5's from record run r13
and release run r14, which read the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Target
     - Release 1.5
   * - sign-off
     - SIGNOFF PASS under the release bars (base and ECO configurations)
     - SIGNOFF PASS under the release bars for ``oatmeal_vqa`` and
       ``oatmeal_vqa_1600`` on the one layout; every project check; views
       built and checked
     - SIGNOFF PASS under the release bars for both configurations (29 passed,
       record 22 of 22 each); every project check; views built and checked
   * - worst setup / hold, SS, TT, FF, every mode
     - +7.4 / +12.4 ps at 673.4 ps
     - not negative at 625.0 ps and at 673.4 ps; the worst path of each class
       at 625.0 ps
     - +3.7 / +4.9 ps at 625.0 ps, +52.1 / +4.9 ps at 673.4 ps (sign-off); the
       classes in ``path_classes.csv`` (below)
   * - logic and clock power, workload, TT
     - 16.48 mW at 1.485 GHz
     - at most 17.2 mW at 1.485 GHz and 18.5 mW at 1.6 GHz
     - 16.709 mW at 1.485 GHz, 17.435 mW at 1.6 GHz (sign-off ``goals``)
   * - clock network power, TT
     - 4.76 mW at 1.485 GHz
     - at most 6.0 mW at 1.6 GHz
     - 5.27 mW at 1.6 GHz, 5.00 mW at 1.485 GHz (goal 5.6 mW)
   * - SLVT share of placed cells, with LVT
     - 3.9%
     - at most 28%
     - 4.8% SLVT (3,786 cells), 14.3% LVT (11,243), 80.9% RVT
   * - placed cells without spares
     - 74,972
     - at most 78,000
     - 77,685 (``runs/cell_figures.csv``)
   * - hold buffers on scan paths only
     - 280
     - at most 1,000
     - 55 of 4,543 hold buffers
   * - register clock skew on ``clk``
     - 26.4 ps
     - within 30 ps
     - **30.6 ps, not met** (sign-off ``clocks`` passes; What failed)
   * - IR drop per rail
     - 1.14%
     - within 3% at 1.6 GHz, each SRAM at 3.24 mW
     - VDD 1.21%, VSS 1.16% at 1.6 GHz; 1.14% and 1.08% at 1.485 GHz
   * - drain stage spread
     - 29.1 ps
     - within 70 ps at 1.6 GHz
     - 10.6 ps (21.3, 11.7, 19.4, 10.7, 12.0 and 14.1 ps)
   * - cycles per patch
     - 5,177; 5,450; 5,299 with the bit set
     - unchanged
     - 5,177; 5,450; 5,299 at both grades (sign-off ``goals``)
   * - patches per second, workload
     - 286,846 at 1.485 GHz
     - 309,059 at 1.6 GHz
     - 309,059 at 1.6 GHz, 286,846 at 1.485 GHz
   * - spares
     - 966 in 46 clusters, 12 in use
     - about as many, reach within 25 um, flip-flops near control on ungated
       leaves
     - 966 in 46 clusters, none in use; reach 24.11 um at worst, none beyond 25 um; the 15 control clusters' flip-flops on ungated leaves (``runs/spare_cells.csv``)
   * - coverage; mutants
     - 99.25 / 98.43%; 27 of 30, 18 of 20
     - the bars; survivors answered
     - 99.26 / 98.47%; 27 of 30, 18 of 20 at each grade, the same five
       survivors (``mutants.rst``)
   * - CI
     - 21 steps, 21 to 36 min
     - within about 30 min with both configurations' early sign-off
     - 19 of 19 in 29 min 38 s with eight threads (``bfa337a``); 38 min 44 s
       with four threads beside r13

Closure at 625 ps
-----------------

Every trial ran the whole flow from synthesis, about six minutes with eight
threads, so each fix was read at placement (``3_4_clone``), after the tree
(``4_1_cts``), at global routing (``5_1_global_route``) and on the routed
database (``5_4_eco``). The worst path of each class was read on the routed
database before the threshold stage, with the flow's timer on extracted wires
and without the port margin (``scripts/path_classes.tcl``, then a development
copy of it). Overflow stayed at one gcell edge with free tracks, and the
router left no violation in any trial. Trials a1 to a7 are in ``runs.rst``.

.. list-table:: Worst setup slack by class on the routed database (ps, flow timer, SS, before the threshold stage)
   :header-rows: 1

   * - Class
     - a1
     - a2
     - a3
     - a5
     - a6
   * - processing elements
     - -3.0
     - -1.8
     - +11.4
     - +3.4
     - +4.2
   * - drain and requantizer
     - -12.7 (stage 4)
     - +5.4
     - +0.5
     - +8.0
     - +7.8
   * - SRAM writes
     - -4.0
     - -3.2
     - -0.9
     - +3.5
     - +3.3
   * - input ports
     - +8.8
     - -11.4
     - -9.3
     - +9.1
     - +9.8
   * - clock gate enables
     - +10.7
     - -11.4
     - -9.3
     - +9.6
     - +9.8
   * - output ports
     - +76.6
     - +83.6
     - +86.2
     - +75.5
     - +75.8
   * - SRAM reads
     - +164.1
     - +178.9
     - +190.8
     - +200.1
     - +200.7

**Margin before routing (a1 to a2).** In a1 the repairs before routing aimed
at zero slack, and the routed database lost up to 22 ps against placement.
The worst path, stage 4's carry-propagate add, carried a 39 ps hold buffer,
and its capture register's gated branch arrived 33 ps before the launch's::

    u_requant.g_lane[3].u_lane.carry_q[38]$_DFF_P_/CLK   396.5
    ...
    hold13250/Y (HB1xp67_ASAP7_75t_R)                39.3  963.1
    u_requant.g_lane[3].u_lane.total_q[47]$_DFF_P_/D        963.2
    clock reconvergence pessimism                    28.6
    slack (VIOLATED)                                -12.7

The repairs before routing now keep 15 ps of setup margin (``setup_margin``).
In a2 the requantizer closed (+5.4 ps) and the array came within 2 ps.

**Ports into clock gates (a2 to a4).** A clock gate is clocked well before
the registers behind it, and the port budgets count from the registers' mean
arrival. At 625 ps the intake's skid entry gates missed from ``patch_tvalid``
through four cells, and the pool's output gate from ``score_tready``::

    patch_tvalid (in)                     5.5  674.0
    input181/Y (BUFx6f_ASAP7_75t_SL)     16.2  690.1
    u_intake._1752_/Y (AND2x4_ASAP7_75t_SL) 17.6  707.7
    u_intake._1753_/Y (AO21x2_ASAP7_75t_SL) 22.5  730.2
    rebuffer7155/Y, rebuffer7156/Y       23.9  754.1
    u_intake.g_skid[0].u_entry_gate.u_cell/CLK     824.9 (the registers' mean 368.5 + 625)
    library setup time                  -61.0
    slack (VIOLATED)                    -11.4

Two fixes followed. The intake now decodes, a cycle ahead, the skid entry
that a beat would load (``entry_open``), and forms both outcomes of a push
from registers, so that ``patch_tvalid`` reaches each entry gate through one
AO21 (commit ``9c6763f``; the change and its proof are under RTL changes).
The four clock gates whose enable an input port reaches (the two skid
entries, the pool's output and the APB bridge's hold gate) take the SLVT
twin before the tree, whose enable setup is about 35 ps against 60 ps
(``flow/cts.tcl``). In a4 the gate enables closed, and the threshold stage,
which had stopped in a3 on a failing path that starts at a port, finds the
port's net through its block terminal.

**Hold padding on the input ports (a4 to a6).** Sign-off read a4 at +0.7 ps
on ``patch_tdata[102]`` into the skid buffer, behind a 25 ps hold buffer that
global routing had added with 15 ps of hold margin, while the same path had
29.9 ps of hold at FF. On that path sign-off read 21.7 ps less than the
flow's timer on its own extraction: 12.5 ps from extraction (the flow's timer
read +9.9 ps on sign-off's SPEF) and 9.2 ps between the timers. Global
routing now repairs hold with 5 ps of margin (a6). The routed repairs still
mend what extraction takes from the SRAM inputs. Sign-off read a6 at +3.7 ps
(the same class of path, ``patch_tdata[105]``) and hold at +4.9 ps
(``apb_pwdata[26]`` into the APB bridge at FF).

**Not taken (a7).** A 24 ps port margin, to cover a4's difference, could not
be met on the routed database: the entry gate path is one cell and a port
buffer. The threshold stage then let every end fall to the worst one, because
its limit is the scene's worst slack when that is under the margin (TNS
-4,848 ps in the flow's timer). A per-end limit in that stage put every class
but one SRAM address path (-3.8 ps, ``u_regs.host_write``) back above zero,
and was left out of this release with a7. The a6 layout never met that case:
its worst end at the threshold stage was +0.7 ps with the 12 ps port margin.

RTL changes
-----------

ECO 2 entered ``rtl/``, ``tb/`` and ``model/`` as release 1.4's patches left
them (commit ``e51d6c8``); the bench and model equal the lock, and
``tests/cases`` equals release 1.4's patched copy's. One change followed for
timing at 1.6 GHz (commit ``9c6763f``), called for by the input port path
into the intake's skid entry gates in a2 (Closure at 625 ps):

- ``entry_open[1:0]`` holds, a cycle ahead, ``ready_q`` and the decode of the
  skid write pointer, so each entry gate's enable is ``patch_tvalid &
  entry_open[entry]``, formerly ``push && skid_write_pointer == entry``;
- ``ready_q``, the skid count and ``entry_open`` take one of two outcomes
  formed from registers (``room_if_push``, ``room_if_idle``), and
  ``patch_tvalid`` only selects between them.

The behaviour at the ports is unchanged, cycle for cycle: the locked bench
passed on the changed RTL in both simulators (``sim/regress.sh 8``, 24 runs)
and in sign-off's ``bench``, and ``make formal-intake`` proves by k-induction
from reset that ``entry_open`` equals ``ready_q`` and the pointer's decode,
that each entry gate's enable equals release 1.4's expression, and that
``ready_q`` equals ``skid_count < 2`` outside reset (seen failing with the two
next values swapped). No logic moved between drain stages, so the
specification's drain path table is unchanged, and the drain still takes
seven cycles.

Layout changes
--------------

The outline, die, pin sides and order, macro places and unit regions are
release 1.3's: no class of path called for a floorplan change. The flow
builds with the 1.6 GHz constraints and these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
     - Where
   * - 15 ps of setup margin in the repairs before routing (was 0)
     - a1: the routed database lost up to 22 ps against placement
     - ``setup_margin``
   * - the four clock gates fed from input ports on SLVT before the tree
     - a2, a3: ``patch_tvalid`` and ``score_tready`` into clock gate enables
     - ``flow/cts.tcl``
   * - 5 ps of hold margin at global routing (was 15)
     - a4: a 25 ps hold buffer on the worst input path, with 29.9 ps of hold
     - ``route_hold_margin``
   * - a port on a failing path found through its block terminal
     - a3: the threshold stage stopped on ``patch_tvalid``
     - ``flow/threshold.tcl``
   * - the control clusters' spare flip-flops on the ungated ``clk`` net
     - the plan (release 1.4 moved its spare flip-flop's clock pin in metal)
     - ``flow/spares.tcl``, spare check

Threshold voltage and power
---------------------------

Release 1.4 left 0.72 mW under the 17.2 mW budget at 1.485 GHz. The layout
spends 0.23 mW of it and leaves 0.49 mW at 1.485 GHz and 1.07 mW under 18.5 mW
at 1.6 GHz (sign-off, workload, TT):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r11)
     - Release 1.5 at 1.485 GHz (r13)
     - Release 1.5 at 1.6 GHz (r13)
   * - logic and clock power
     - 16.483 mW
     - 16.709 mW
     - 17.435 mW
   * - clock network
     - 4.76 mW
     - 5.00 mW
     - 5.27 mW
   * - leakage
     - 1.99 mW
     - 1.99 mW
     - 2.00 mW
   * - RVT, LVT, SLVT share of placed cells
     - 81.4%, 14.7%, 3.9%
     - 80.9%, 14.3%, 4.8%
     - the same cells
   * - SLVT cells
     - 2,991
     - 3,786
     - the same cells

Power was measured on the workload at a4 (17.07 mW at 1.485 GHz, 17.83 mW at
1.6 GHz) and a6 (16.71 and 17.44 mW), the two trials whose timing was near
met; a1 to a3, a5 and a7 were judged on timing alone. The threshold stage
gives back what the new period leaves: it raised 13,164 cells in a6 (2,715
flip-flops), taking the SLVT share from 10.1% on the routed database to 4.8%. Against release 1.4 at 1.485 GHz (``runs/power_groups.csv``), the clock
network draws 0.24 mW more (1,363 tree buffers and clock gates against
1,114), the array 0.46 mW more, the register block 0.12 mW and the sequencer
0.08 mW less. The spare flip-flops draw 0.037 mW against 0.011 mW, since the
15 of the control clusters are clocked in every cycle, and the four port-fed
clock gates on SLVT add nothing measurable.

Worst path of each class at 625 ps
----------------------------------

``make final-path-classes`` (``runs/path_classes.csv``) reads the final
database with the flow's timer on the 1.6 GHz run's SS parasitics, in ``func``
at the slow corner. Sign-off's own timer read the input port path 4.3 ps
lower (+3.7 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup slack (ps)
     - Path
   * - processing elements
     - +4.1
     - ``u_pe.weight_q[0]`` to ``product_q[12]``, row 4, column 0
   * - control (pool, sequencer, feeds, intake, registers)
     - +4.5
     - the pool's result read data to ``entry_product[20]``
   * - input ports
     - +8.0
     - ``patch_tdata[105]`` to ``u_intake.g_skid[0].data[105]``
   * - SRAM address, data and enables
     - +8.6
     - the skid buffer to the intake queue's write data
   * - clock gate enables
     - +9.2
     - ``u_apb.reg_wdata[2]`` to a descriptor word gate
   * - drain and requantizer
     - +10.7
     - stage 4, ``sum_q[9]`` to ``total_q[24]``, lane 1
   * - output ports
     - +68.9
     - ``u_pool.score_tdata[30]`` to ``score_tdata[30]``
   * - SRAM read data
     - +199.9
     - ``u_side_b_3`` read data

The six drain stages at 625 ps (``runs/stage_slack.csv``, same parasitics)
are 21.3, 11.7, 19.4, 10.7, 12.0 and 14.1 ps, a spread of 10.6 ps. The
threshold stage's drain balance holds each stage within 15 ps of the slowest.
61 clones serve 17 broadcast registers (``runs/clones.csv``), made again from
placed timing at 1.6 GHz and proved equal to the synthesized netlist without
them (``make equiv``).

What failed or went unchecked
-----------------------------

- Register clock skew on ``clk`` is 30.6 ps at sign-off, over the 30 ps
  target, although sign-off's ``clocks`` check passes (port-register skew 12.3
  ps against 31.25 at 1.6 GHz). The routed repairs' skew trim stopped at its
  40-round limit at 30.5 ps in the flow's timer. With up to 150 rounds it
  reached 27.0 ps (95 leaf buffers on LVT), but the flow's setup fell to -7.1
  ps with the trim after the setup repair (a8) and to -3.3 ps with it before
  (a9), both with the 12 ps port margin, so neither was taken. The trim needs a
  setup guard of its own; this is the first attempt at this target for the
  new layout, so it stays open here rather than in ``signoff/pending``, where
  only a failing sign-off check would go.
- CI met the aim of about 30 minutes only just, in 29 minutes 38 seconds
  with eight threads, and took 38 minutes 44 seconds with four threads beside
  r13. Running the two early sign-offs side by side was not tried.
- The input port paths into the skid buffer lead at 1.6 GHz: +3.7 ps at
  sign-off, where the flow's timer on its own extraction read about 20 ps
  more. The routed repairs time port budgets 12 ps tighter. A 24 ps margin
  (a7) could not be met, and the threshold stage then let every end fall to
  the worst one, because its limit is the scene's worst slack when that is
  under the margin. A limit for each end was tried on a7 only and is not in
  this release. On the release layout the threshold stage began at +0.7 ps
  with the port margin, so that case did not arise.
- Hold at FF is +4.9 ps (APB write data into the bridge), against +12.4 ps in
  release 1.4, since global routing repairs hold with 5 ps of margin.
- Power was measured on the workload at two of the seven trials (a4, a6),
  not at each: a1 to a3, a5 and a7 missed timing on the routed database.
- The layout's ``clk`` tree holds 1,026 buffers (release 1.3: 781); no
  target bounds it in this release, and the clock network draws 5.27 mW at
  1.6 GHz against 6.0.
- The ports show the deciding cycle of WEIGHTED_ONLY only to within a cycle.
  ``make decide-check`` holds it exactly on the RTL and does not run on
  netlists.
- The accepted CONTROL write in the first cycle after a core reset is not
  exercised: every such write in the bench was refused with ``apb_pslverr``,
  which the interface allows.
- At 1.6 GHz the APB clock is exactly eight core periods, so each 1.6 GHz
  bench run meets the crossing at one phase, set by its seed; the 1.485 GHz
  runs sweep the phase.
- No floorplan change was made or tried: macro places, pin order and unit
  regions are release 1.3's, and no class of path pointed at them.
