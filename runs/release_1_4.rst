Release 1.4
===========

Release 1.4 adds CONTROL bit 1, WEIGHTED_ONLY, with which firmware restores
release 1.1's score for windows whose kept results all have weight 0
(*oatmeal-VQA specification*, section Output pool; *oatmeal-VQA interface*,
CONTROL). The change is metal-only ECO 2 on release 1.3's routed layout. It
connects 12 of the layout's 966 spare cells with new wires and vias on M1 to
M5, and every cell of release 1.3, fill included, keeps its master and place.
``rtl/`` and ``tb/`` stay release 1.3's, which equal the lock. The RTL, bench
and model changes are patches in ``eco/`` that ``make eco-source`` applies to
a copy in ``build/eco2/src``, whose model then writes the copy's test cases
again.

Release 1.4 is commit ``2a307d9``. Run r12, on a clean checkout of it with
eight threads, ran ``make final`` (6 minutes 28 seconds), then ``make signoff
SIGNOFF_FLAGS=--release`` (1 hour 49 minutes 10 seconds), which built the ECO
layout and the patched copy's synthesis, ran both sign-off configurations
one after the other and then the project's checks on both layouts, and ended
with exit status 0, then ``make eco-views`` (7 minutes 17 seconds) and
``make views`` (7 minutes 1 second). The verdicts were SIGNOFF PASS under the
release bars for both configurations:

- ``signoff/oatmeal_vqa.toml`` on release 1.3's layout: 29 passed, five with
  nothing to judge (frozen, antenna, rebuilt, levels, faults), record 21 of
  21 against r9's figures;
- ``signoff/oatmeal_vqa_eco2.toml`` on the ECO layout: 30 passed, ``frozen``
  16 of 16 among them, four with nothing to judge (antenna, rebuilt, levels,
  faults), record 21 of 21 against r11's figures.

Every project check on both layouts passed, the spare check in both modes
among them, and every table that they wrote in ``runs/`` equals the committed
one byte for byte (the checkout stayed clean). ``make final`` rebuilt release
1.3's layout byte for byte (``5_5_threshold.odb`` ``930a31bb...``,
``6_final.def`` ``52890724...``, ``6_final.v`` ``42992771...``), and ``make eco``
built r11's ECO layout byte for byte (SHA-256):

- ``build/eco2/6_final.def``:
  ``4989aacfd47af4b8c05c00e4c541cbfcb2b07471b55a39454a135c2290aa6740``
- ``build/eco2/6_final.v``:
  ``9448ebcc6164359902747751120b0b6bb721e3dc20ea5ab2b4155cef26ea213c``

``make eco-views`` built every hand-off view of the ECO layout and passed
every check (``views check: every view passed``): 1,992 finite port slacks
compared with the project's constraints in both modes at every corner,
largest difference 0.0020 ps. ``make views`` passed on release 1.3's layout as
in r10. The ECO views' timing models give clock tree path delays 2.3 to 9.6 ps
above the base views' at every corner and for both clocks (largest ``clk``
insertion 411.0, 298.3 and 234.4 ps at SS, TT and FF, against 401.8, 288.7
and 224.7), although sign-off read the same clock arrivals on both layouts
(mean ``clk`` arrival 333.8 ps and ``pclk`` 229.5 ps at SS) and the flow's
timer gives the same arrivals on both databases with the views' own
constraints. The cause was not found (What failed or went unchecked).

Lines from the sign-off report of r12, the ECO configuration::

    PASS  frozen       16 of 16 items passed, 357 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed, 762 s
    PASS  clocks       16 of 16 items passed, 1633 s
    PASS  equiv        6 of 6 items passed, 1370 s
    PASS  rtl          7 of 7 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2576 s
    PASS  mutants      2 of 2 items passed, 2723 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oatmeal_vqa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

A CI dry run of ``.ci/run`` from a fresh clone of ``2a307d9`` with an empty
home folder passed the free-space check and 21 of 21 steps in 34 minutes 19
seconds with four threads, beside r12. The seven ECO steps took 5 minutes 33
seconds of it (the patched copy 59 s, the deciding-cycle check 65 s, the ECO
stage 62 s, its route gate 26 s, chains and shift 8 s, equivalence 109 s, the
spare check 4 s). The longest steps are sign-off's function checks (9 minutes
52 seconds), the flow (7 minutes 51 seconds) and the early sign-off (5
minutes). A dry run of ``fd4b564``, whose code is ``2a307d9``'s, with eight
threads on an idle machine passed 21 of 21 in 21 minutes 24 seconds.


Run r11 ran ``signoff run signoff/oatmeal_vqa_eco2.toml --record`` on the ECO
layout of commit ``738c9ea`` (the layout that ``make eco`` builds at every
later commit, byte for byte) with six jobs, in 58 minutes 49 seconds. It
passed 28 checks, had nothing to judge in five (antenna, rebuilt, levels,
faults, record) and failed one: ``frozen``, on the clock sink that the
change moves, which the configuration then listed under ``except``.
``signoff run --only frozen`` with that entry then passed 16 of 16 items
(run r11f). r11 wrote the ECO's 19 figures to ``runs/signoff.csv`` beside the
base's.

Lines from the sign-off report of r11::

    FAIL  frozen       14 of 15 items passed, 394 s
            fail clock_tree: 1 changes: spare12_flop_0 (was on clkbuf_leaf_0_u_array__07193_.Y, is on clkbuf_leaf_89_clk.Y)
    PASS  slack        36 of 36 items passed, 729 s
    PASS  clocks       16 of 16 items passed, 1938 s
    PASS  equiv        6 of 6 items passed, 2050 s
    PASS  rtl          7 of 7 items passed, 2501 s
    PASS  mutants      2 of 2 items passed, 3509 s
    PASS  goals        16 of 16 items passed, 0 s
    figures: ... bench_patch_cycles=5177 bench_zero_weight_patch_cycles=5450 bench_zero_weight_only_patch_cycles=5299
      ... power_mw=66.55 setup_slack_ns=0.007411 hold_slack_ns=0.012441 ... logic_clock_power_mw=16.483
    SIGNOFF FAIL oatmeal_vqa_eco2 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The change
----------

The patched RTL (``eco/rtl.patch``) holds WEIGHTED_ONLY in the register block
beside RUN, reads it back in CONTROL bit 1, and adds ``!weighted_only`` to the
pool's restart condition, which the pool evaluates in the MAGNITUDE cycle.
The layout implements the same function with these spares
(``build/eco2/reports/eco2_spares_used.csv``, written by the edit stage):

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Place (um)
     - Implements
   * - ``spare12_flop_0``
     - SDFHx1
     - 135.108, 46.980
     - the WEIGHTED_ONLY register (its QN holds the complement)
   * - ``spare12_inv_0``, ``spare12_inv_1``
     - INVx2
     - 135.108 and 135.324, 47.250
     - WEIGHTED_ONLY toward the pool, and toward the register block
   * - ``spare42_or2_0``
     - OR2x2
     - 113.454, 65.070
     - not register 1: address bit 2 clear or one of bits 5 to 3 set
   * - ``spare42_nor2_0``
     - NOR2x1
     - 112.644, 65.340
     - CONTROL write accepted
   * - ``spare42_inv_0``
     - INVx2
     - 110.808, 65.340
     - no CONTROL write accepted
   * - ``spare42_ao22_0``
     - AO22x1
     - 113.940, 65.340
     - next value: write data bit 1 on a CONTROL write, else the held value
   * - ``spare42_and2_2``
     - AND2x2
     - 113.292, 65.340
     - register input, 0 in reset
   * - ``spare42_nand2_1``
     - NAND2x1
     - 112.482, 65.070
     - not (read accepted in the register block with the bit set)
   * - ``spare42_oa21_0``
     - OA21x2
     - 113.778, 65.070
     - read data bit 1 forced to 1 on a CONTROL read with the bit set, on the
       last gate of the read mux
   * - ``spare13_inv_0``
     - INVx2
     - 165.294, 47.250
     - inverting repeater toward the pool
   * - ``spare35_nand2_0``
     - NAND2x1
     - 216.864, 25.380
     - no second walk: the unit walk under way or the bit set, in place of
       the unit-walk input of the pool's two restart terms

The tapped nets are named in ``flow/eco2_edit.tcl`` with the cell and pin that
drive each, and the stage stops if one is missing or driven otherwise. The
register-1 decode is built again from a copy of address bit 2 with 36 ps of
slack and the register block's own test of bits 5 to 3 (137 ps), because the
block's decode lies on its worst paths (below, run e8). The acceptance term is
``u_regs._1746_`` (54 ps), whose complement is "a write accepted in the
register block". A random evaluation of the layout netlist's cones
(development script, 512 biased samples) found the register's input, read
data bit 1 and both restart terms equal to the patched RTL's functions, and
every other register input of the design unchanged except those that read
the restart term. The formal proofs are under Checks.

Clock of the spare flip-flop
----------------------------

Every spare flip-flop sits under the clock gate of a nearby register group.
``spare12_flop_0`` sat under ``u_array.g_row[5].g_column[4].u_pe.u_compute_gate``,
which is enabled only while that processing element computes, and the
spares beside the register block sit under the PATCHES counter's gate
(``spare42``) and a requantizer lane's gate (``spare43``). No gate's enable
covers every CONTROL write and every reset cycle, which WEIGHTED_ONLY must
load. The edit therefore moves the clock pin of ``spare12_flop_0`` in metal
onto ``clknet_leaf_89_clk``, the ungated leaf 16 um from it. The edit stage
walks that leaf's drivers up to the ``clk`` port and stops on any clock gate,
so the register is clocked in every cycle: on a CONTROL write it takes write
data bit 1, in reset it takes 0, and otherwise it takes its own value.

The specification's rule for a flip-flop in use (section Spare cells, Use in
a metal-only change) is amended to allow the move, with the ``except`` entry
that a run shows and the hold check of the two scan hops. Run r11's
``frozen`` check reported the moved sink (``spare12_flop_0 (was on
clkbuf_leaf_0_u_array__07193_.Y, is on clkbuf_leaf_89_clk.Y)``), and it is the
one ``except`` entry of ``signoff/oatmeal_vqa_eco2.toml``.

After the move (flow timing on extracted wires, SS): the leaf has 9 sinks
instead of 8, its sinks' clock arrival moved from 360.7 to 362.3 ps to 364.1
to 365.3 ps, and its worst sink slew from 29.8 to 33.9 ps. The register's own
clock pin moved from 361.8 ps with 52.7 ps of slew to 364.9 ps with 33.7 ps.
Sign-off read the register clock skew on ``clk`` at 26.4 ps and the worst TT
clock-pin slew at 46.5 ps, both as in release 1.3 (r11, ``clocks``).

The flip-flop stays on chain 7 at position 713 (the same member list as
release 1.3, checked by ``scripts/same_chains.sh``). Its two scan hops now
cross leaves. Their hold at FF in ``shift`` mode went from 37.9 to 19.7 ps
(from ``u_array.g_row[5].g_column[4].u_pe.product_q[15]``) and from 27.2 to
16.9 ps (to ``product_q[14]``), flow timing with the 8 ps hold uncertainty,
so no spare buffer pads them.

Masks
-----

The route stage holds every other net's wires and vias as fixed special
wiring and routes the 29 changed nets on M2 to M5. A net that only gained pins
keeps its wires and gets a branch. A net that lost a pin (the tie nets of the
used clusters, the flip-flop's old clock net, ``u_regs._1809_`` and
``u_pool._1620_``) is routed again. No changed net had wires above M5, and
the tapped nets were chosen so. Compared with release 1.3's DEF, only the 29
changed nets differ, and their changed shapes lie on M1 to M5 and the vias
V1 to V4. V5 and every layer above are unchanged, and the ``frozen`` table
keeps them: r11 found 0 changes on V5, M6, V6, M7, V7, M8, V8 and M9, 0 on
``base_layers`` and ``placement``, and reported 29 nets rerouted, which are the
change's own 29: 11 new nets, 9 of release 1.3's nets that lost a pin and
were routed again (six tie nets, the flip-flop's old clock net,
``u_regs._1809_`` and ``u_pool._1620_``), and 9 that only gained a pin and
kept their wires with a new branch.

Layers that changed: M1, V1, M2, V2, M3, V3, M4, V4, M5. None above M5.

Closure
-------

The change's paths were judged at the placement (flow timing on wires
estimated from the placement, the edit stage's report), then on extracted
wires after routing. Each step below fixed the cause that the one before
showed.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Worst path through the change
     - Slack (ps)
   * - e1
     - register ``spare42_flop_0`` beside RUN on RUN's leaf; an inverter and
       three BUFx2 to the pool; OR2 on the FRAMES = 0 term
     - ``spare42_flop_0`` to ``u_pool.issue_address[1]``
     - -42.3
   * - e2
     - the buffers driven straight from the register's QN, NAND2 at the pool
     - the same
     - -54.3 (QN 117 ps under the load)
   * - e3
     - register in the pool cluster on the pool's phase leaf, its logic beside
       the register block
     - ``u_apb.reg_wdata[0]`` to the register's input
     - -136.0 (the write decode arrives at 853 ps, then 150 um of wire)
   * - e4
     - as e1 with four inverting INVx2 repeaters and a NAND2 at the pool
     - ``spare42_flop_0`` to ``u_pool.issue_address[1]``
     - -6.4
   * - e5
     - e4 with the restart term on the OR4's fastest pin and a second inverter
       on QN
     - ``spare42_flop_0`` to ``u_pool.issue_remaining[6]``
     - -14.8 (QN slower, the other restart term then worst)
   * - A1
     - register in ``spare12``, 42 um toward the pool, on a leaf that shares
       the tree's second level with the pool; both feedback wires on QN
     - ``spare12_flop_0`` to ``u_pool.issue_remaining[6]``
     - -27.2 (QN 115 ps)
   * - e6
     - A1 with QN lightly loaded (two inverters, two stages to the pool)
     - ``u_pool.sum_frames[2]`` to ``u_pool.issue_address[3]``
     - -3.1 (the FRAMES = 0 term, already late, now passes an inverter and
       a NAND2)
   * - e7
     - e6 with the unit-walk term gated instead: NAND2 of the unit-walk
       register's QN, which is early, and the bit
     - ``u_apb.reg_wdata[0]`` to the register's input
     - +12.6; pool paths +50.0
   * - e8
     - e7 routed; register-1 decode and acceptance tapped from the block's
       own nets
     - ``u_apb.reg_address[5]`` to ``u_regs.reg_rdata[17]`` (not through the
       change, but through its tapped decode)
     - +1.8 against +6.9 in release 1.3 (extracted wires)
   * - e9
     - decode built again from nets with slack; clock leaf and taps with no
       wires above M5 (released)
     - ``u_apb.reg_address[2]`` to ``u_regs.reg_rdata[1]``
     - +26.6 at the placement, +31.6 extracted

Run e8 also showed that the release 1.3 leaf first chosen for the register
(``clknet_leaf_124_clk``) and two tapped address copies had wires on M6 and
M7, which a reroute on M2 to M5 takes off. Their M6 shapes would have changed
that layer. e9 takes ``clknet_leaf_89_clk`` and nets without wires above M5.

On the released layout (``make eco``, flow timing on extracted wires in
``func``), the worst setup path of the block is
``u_array.g_row[6].g_column[5].u_pe.weight_q[0]`` to ``product_q[12]`` at
+2.5 ps (+4.9 ps in release 1.3). Its start register's output net gained
0.3 fF of coupling from a new wire beside it. The change's own paths are at
+31.6 ps (read data bit 1), +32.2 ps (the register to
``u_pool.issue_remaining[6]``) and above, and the worst hold through the
change is +16.9 ps (the scan hop to ``product_q[14]``). Sign-off timing is
under Checks.

ECO machinery
-------------

Release 1.2's ECO machinery (commit ``21f81ea``) was the start.
``eco/source.mk`` is reused as it was, with ``ECO = eco2``. ``eco/layout.mk``
and ``eco/checks.mk`` keep its targets (``eco-synth``, ``eco``, ``eco-views``,
``eco-pictures``, ``eco-project-checks`` and its checks) and its content
stamps, now under the build folder's stage lock. What changed:

- The stage adds no cell and repairs nothing. Release 1.2's edit, repair and
  final scripts gave way to ``flow/eco2_edit.tcl`` (connections by table,
  taps checked by driver, protection lifted and set again),
  ``flow/eco2_route.tcl`` (every other net held as special wiring, the
  changed nets routed on M2 to M5), ``flow/eco2_splice.py`` and
  ``flow/eco2_final.tcl``. The stage starts from the final database, fill
  included, where release 1.2 started from the routed one before fill.
- The ``frozen`` table keeps ``base_layers`` and ``clock_tree`` and the
  layers from V5 up, where release 1.2 kept V7 to M9 and allowed new cells,
  and the goals hold cells added, removed and moved at 0.
- The spare check has an ECO mode that takes the used list, and
  ``scripts/same_chains.sh`` holds the chains to release 1.3's, because a
  spare flip-flop is already on its chain and no chain grows.
- The equivalence hook renames the used flip-flop to its RTL register's name
  in the proved copy, and the fault check accepts an unproved end.
- The deciding-cycle check is new. The ECO's early sign-off is left out of
  CI, for the reason given in ``scripts/ci.sh``.

Checks
------

Sign-off of the ECO layout is run r11 above, under ``signoff/oatmeal_vqa_eco2.toml``.
It includes the locked limits unchanged, takes the patched copy's synthesis
as ``files.synth`` and ``eco/design.json`` as the design, and adds the
``frozen`` table and the goals. ``equiv`` (6 of 6, against the patched
copy's synthesis) and ``rtl`` (7 of 7, against the patched sources, 801 of
52,158 compare points on random cycles as before) passed with no entry for
the spares. The worst setup and hold of the block at sign-off were +7.4 and
+12.4 ps (+7.5 and +12.4 ps in release 1.3), on paths that do not pass the
change. Paths through the change, timed by the flow's timer on sign-off's own
SS and FF parasitics of r11: setup +42.3 ps (address register to read data
bit 1), +44.8 ps (``spare12_flop_0`` to ``u_pool.issue_address[5]``); hold
+16.5 ps (``spare12_flop_0`` to ``u_array.g_row[5].g_column[4].u_pe.product_q[14]``,
its scan hop) and +18.0 ps (into its scan input), in both modes.

``make eco-project-checks`` on the same layout, after r11 (7 minutes 11
seconds, four threads), passed every check:

- spare check in ECO mode: the 12 used spares at their planned place, master
  and orientation, every other spare tied and open, reach 23.62 um over the
  spares left; its four planted faults (a spare moved, a gate with a loaded
  output, a spare removed, a used spare moved) fail as they should;
- route gate on the final database: 0 router violations, 0 of 81,456 nets
  without wires, setup +2.5 ps and hold +13.9 ps in ``func``, +7,467.9 ps and
  +12.8 ps in ``shift`` (flow timer, extracted wires);
- design and scan check, SLVT share 3.9%, clone record;
- chains: the same 16,955 flip-flops in the same order as release 1.3
  (``scripts/same_chains.sh``, seen failing on a list without the used
  flip-flop), and the shift simulation through all 16 chains, seen failing
  with the used flip-flop's scan input cut;
- four-state reset of the routed netlist and the patched RTL;
- equivalence of ``build/eco2/6_final.v`` with the patched RTL:
  EQUIVALENT, with ``spare12_flop_0`` proved under the name
  ``u_regs.weighted_only``. Its planted fault, ``spare42_and2_2`` turned
  into an OR2, ended INCONCLUSIVE, which the ECO's fault check accepts
  because the fault shows only after an APB access, deeper than the prover
  searches (``tools/README.rst``);
- the deciding-cycle check (``make eco-decide-check``): 214 windows decided,
  5 with the bit flipped in the deciding cycle and 3 in the cycle before,
  and seen failing on a pool that sees a CONTROL write in the cycle it is
  accepted;
- drain stage spread 29.1 ps (stage 1 +35.7, stage 6 +6.6 ps), clock reports,
  clock tree (781 ``clk`` buffers, as before), power groups (the spares
  0.0129 mW, against 0.0118 mW in release 1.3, since the used flip-flop is now
  clocked in every cycle) and SRAM power, in ``runs/eco2/``.

The bench and model patches were checked on the patched copy before r11 (in
a scratch configuration): the model's 33 self-checks, design 14 of 14 and
bench 16 of 16, all twelve runs within 25.8 s of the 40 s limit in total.
The patched bench fails on release 1.3's RTL (``apb`` reads CONTROL as 1 for
3, ``core_reset``, ``zero_mean`` and ``zero_cycles`` at their first bit-set
word, and ``reset_sweep``).

Targets
-------

Release 1.3's figures come from r9 and r10; release 1.4's from r11 and the
checks above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Target
     - Release 1.4
   * - sign-off
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS under the release bars for both configurations; every
       project check on both layouts; ECO views built and checked
     - r12: SIGNOFF PASS under the release bars for both configurations (29
       and 30 passed, record 21 of 21 each); every project check on both
       layouts; ECO views built and checked
   * - frozen
     - none
     - passed with ``base_layers`` and ``placement`` kept; 0 cells added,
       removed, moved or resized; nets rerouted reported, the change's own
       apart
     - 16 of 16 items (r11f); 0 added, removed, resized and moved; 29 nets
       rerouted, all of them the change's own
   * - layers changed
     - none
     - listed; none above M5 as the aim; V7 to M9 unchanged
     - M1, V1, M2, V2, M3, V3, M4, V4, M5; V5 to M9 unchanged
   * - spares used
     - none
     - listed by instance, kind, place and function; spares left by kind for
       each unit
     - 12, listed above; 862 gates and flip-flops left,
       ``runs/eco2/spares_left.csv``
   * - worst setup / hold
     - +7.5 / +12.4 ps
     - not negative in every mode and corner; the worst paths through the
       change given
     - +7.4 / +12.4 ps; through the change +42.3 / +16.5 ps
   * - register clock skew on ``clk``
     - 26.4 ps
     - within 30 ps
     - 26.4 ps
   * - logic and clock power, workload, TT
     - 16.48 mW (16.480)
     - within 1% of 16.48 mW, at most 17.2 mW
     - 16.483 mW
   * - cycles per patch
     - 5,177; zero-weight run 5,450
     - 5,177; 5,450 with the bit clear; the model's count with it set
     - 5,177; 5,450; 5,299, every window held to the model's time
   * - SLVT share; ``clk`` buffers; IR drop
     - 3.9%; 781; 1.14%
     - unchanged
     - 3.9%; 781; VDD 1.14%, VSS 1.06%
   * - coverage; mutants
     - 99.25% / 98.43%; 27 of 30, 18 of 20
     - the bars, on the patched copy; survivors answered
     - 99.25% / 98.43%; 27 of 30, 18 of 20, the same five survivors
       (``runs/mutants.rst``)
   * - CI
     - 14 steps, about 28 min
     - the ECO steps in, its early sign-off left out with the reason; about
       30 min
     - 21 steps; dry runs passed 21 of 21 in 36 minutes 21 seconds
       (``7c6abb6``, beside r11) and 34 minutes 19 seconds (``2a307d9``,
       beside r12) with four threads beside a sign-off run, and 21 minutes
       24 seconds (``fd4b564``) with eight threads on an idle machine

What failed or went unchecked
-----------------------------

- ``frozen`` failed in r11 on the clock sink that the change moves, as the
  plan expected. The entry under ``except`` was added after that run showed
  it, and the check then passed alone (r11f) and in the release run r12.
- The ECO views' timing models give clock tree path delays 2.3 to 9.6 ps
  above the base views', for both clocks at every corner, where sign-off
  and the flow's timer read the same clock arrivals on both layouts. The
  cause was not found. The models' port slacks match the project's
  constraints within 0.002 ps, and the chip's own timing of the macro would
  read the clock later than it arrives by up to that amount.
- The equivalence fault check of the ECO accepts an INCONCLUSIVE end. No used
  spare's fault was seen to end NOT-EQUIVALENT, because each shows only after
  an APB access or a whole window. The good netlist ends EQUIVALENT, and
  sign-off's ``equiv`` and ``rtl`` passed.
- The ports cannot show that the pool reads the bit in exactly the deciding
  cycle. The bench's sweep checks that the outcome steps once between
  applied and not applied, which holds for a design that reads the bit a
  cycle early or late too. Only the deciding-cycle check, which binds into
  the RTL, holds the exact cycle, and it does not run on netlists.
- The accepted write in the first cycle after a core reset is not exercised:
  every such write in the bench met the interface's 8-cycle refusal window
  and completed with ``apb_pslverr``, which the interface allows.
- The block's worst setup in the flow's own timer fell from +4.9 to +2.5 ps
  on one multiplier path, from 0.3 fF of coupling to a new wire. Sign-off
  read +7.4 ps for the block.
- The register was placed 42 um from RUN, on another leaf, for timing. A
  spare beside RUN on RUN's leaf, the first plan, missed by 6 to 54 ps in
  every arrangement tried (Closure).
