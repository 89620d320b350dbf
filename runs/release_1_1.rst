Release 1.1
===========

Release 1.1 recovers area and power at release 1.0's function, outline, pins
and constraints. The RTL keeps no register for reserved bits, the scan chains
are stitched again along the clock tree, the delay cells serve hold repair
alone, the clock tree's leaves are driven by x8 buffers, and a stage on the
routed database raises cells to a higher threshold voltage where both modes
keep their margins. The hand-off views now carry standalone constraints.

Release 1.1 is commit ``37cd430``. Run r4, on a clean checkout of it with
eight threads, ran ``make final`` and then ``make signoff
SIGNOFF_FLAGS=--release`` in 58 minutes 26 seconds. The verdict was SIGNOFF
PASS under the release bars, with 29 checks passed and five with nothing to
judge (frozen, antenna, rebuilt, levels, faults). The record check compared
18 figures with ``runs/signoff.csv``, written by r3, and passed. Every
project check passed and ``make`` ended with exit status 0. In the same
checkout ``make views`` built and checked every view in 12 minutes 4
seconds (``views check: every view passed``), and ``make views-faults`` saw
the views check fail on its planted fault (7 minutes 19 seconds). The final
DEF and netlist of r4 are byte-identical to r3's, and every table that r4's
project checks wrote in ``runs/`` equals the committed one except the
source folder named in the first line of ``sram_power.csv``. A CI dry run of
``.ci/run`` from a fresh clone of ``37cd430`` with an empty home folder passed
12 of 12 steps in 24 minutes with four threads.

Lines from the sign-off report of r4::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 543 s
  PASS  power        4 of 4 items passed, 1678 s
  PASS  ir           2 of 2 items passed, 1925 s
  PASS  drc          3 of 3 items passed, 2858 s
  PASS  mutants      2 of 2 items passed, 2911 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r3 built the layout from commit ``f3f13cf`` with eight threads (``make
final``, 8 minutes from placement on, synthesis and floorplan unchanged) and
ran ``make signoff SIGNOFF_FLAGS=--record`` on it: the whole sign-off command
in 45 minutes 51 seconds, then the project's own checks, 52 minutes in all.
The verdict was SIGNOFF PASS, with 28 checks passed and six with nothing to
judge (frozen, antenna, rebuilt, levels, faults, and record, which wrote
``runs/signoff.csv``). Every project check passed. ``make views`` on the same
layout built and checked every view in 10 minutes 56 seconds, and ``make
views-faults`` saw the views check fail on its planted fault.

Lines from the sign-off report of r3::

  PASS  structure    7 of 7 items passed, 85 s
  PASS  crossings    8 of 8 items passed, 713 s
  PASS  power        4 of 4 items passed, 1010 s
  PASS  slack        36 of 36 items passed, 1216 s
  PASS  ir           2 of 2 items passed, 1367 s
  PASS  clocks       16 of 16 items passed, 2249 s
  PASS  drc          3 of 3 items passed, 2681 s
  PASS  mutants      2 of 2 items passed, 2747 s
  SIGNOFF PASS oatmeal_vqa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r1)
     - Target
     - Release 1.1 (r3)
     - Measured by
   * - hold buffers that drive only scan inputs
     - 8,531
     - at most 1,000
     - 319
     - ``scripts/cell_origin.tcl``
   * - placed standard cells, without filler, decap and tap
     - 85,573
     - at most 78,000
     - 74,756
     - sign-off, ``scripts/cell_origin.tcl``
   * - logic and clock power on the workload at TT
     - 19.12 mW
     - at most 17.2 mW
     - 16.99 mW
     - sign-off (``power_mw`` less ``macro_power_mw``), ``scripts/power_groups.tcl``
   * - clock network power on the workload at TT
     - 6.62 mW
     - at most 5.6 mW
     - 5.33 mW
     - sign-off (``clock_power_mw``)
   * - SLVT share of placed cells
     - 11.1%
     - no higher
     - 5.7%
     - ``scripts/slvt_share.tcl``
   * - delay cells placed by repair other than hold
     - 229
     - 0
     - 0
     - ``scripts/cell_origin.tcl``
   * - flip-flops held at a constant
     - 504
     - 0, or each listed
     - 2, listed in *oatmeal-VQA integration notes*, section Cells
     - ``scripts/cell_origin.tcl``

The 229 of release 1.0 are the port buffers that the port buffering placed as
``HB1xp67``. Hold repair still resizes 50 port buffers and rebuffers into
delay cells where that mends a hold miss, and ``runs/cell_figures.csv``
counts those apart.

Held at release 1.0's values and checked in r3: outline, notch and pins
(design check, goals); both SDCs, unchanged; SIGNOFF PASS; every project
check; the drain stage spread (31.4 ps, limit 70); the clone record (54
clones) and the equivalence of the final netlist with its clones; 5,177 cycles
per patch; coverage 99.2% and 98.4%; mutants 27 of 30 and 19 of 20.

Where the power went
--------------------

``scripts/power_groups.tcl`` was written first and run on release 1.0's
layout with its sign-off output (``runs/power_groups_release_1_0.csv``). It
showed where the 19.12 mW of logic and clock went: the array 12.42 mW, the
clock network 6.62 mW (buffers and gates, spread over the units), and the
11,755 hold buffers only 0.19 mW. The hold buffers were therefore an area
target, and the power had to come from the clock network and the threshold
voltages. Sign-off's per-cell table also showed that the 964 ``BUFx12f``
clock buffers drew 4.2 mW, 2.1 uW each in internal power against 1.2 uW for a
``BUFx8`` at these loads.

.. list-table::
   :header-rows: 1

   * - Part (mW, workload at TT)
     - Release 1.0
     - Release 1.1
   * - logic and clock
     - 19.12
     - 16.99
   * - clock network
     - 6.62
     - 5.33
   * - registers (sign-off's sequential)
     - 8.08
     - 7.67
   * - combinational (sign-off's)
     - 4.42
     - 3.98
   * - array (``u_array``)
     - 12.42
     - 10.64
   * - top level, mostly the clock trunk
     - 2.10
     - 1.87
   * - requantizer (``u_requant``)
     - 0.68
     - 0.73
   * - activation feeder (``u_act_feed``)
     - 1.32
     - 1.24
   * - hold buffers
     - 0.19
     - 0.07
   * - leakage of logic and clock
     - 0.14
     - 0.06
   * - SRAMs (3 mW each added to Liberty)
     - 50.06
     - 50.07
   * - total
     - 69.19
     - 67.05

Changes
-------

**Scan chains along the clock tree.** The hold check at a scan input holds in
both modes, and the chains were ordered by location before the tree existed.
A probe on release 1.0's placed database, with the tree built and no hold
repair, found 12,160 of 16,759 chain hops between registers on different
leaves, 745 of them missing hold and 6,805 under the 15 ps margin of the
repair at global routing, against none missing and 36 under 15 ps among the
4,599 hops within one leaf. ``flow/cts.tcl`` now stitches every chain again
once the tree is built (``order_scan_chains_by_clock`` in ``flow/scan.tcl``):
the tree is walked from each clock port, nearest branch first, and the
flip-flops of each leaf follow each other. On the same probe 1,411 hops
crossed leaves and 155 were under 15 ps. In r3, 319 hold buffers drive only
scan inputs (8,531), and 3,584 hold buffers remain in all (11,755).

**Delay cells for hold alone.** ``load_stage`` had freed the delay cells for
every step, so the port buffering chose ``HB1xp67`` for 229 ports and setup
repair placed 311 more as rebuffers. The cells are now barred except inside
``repair_hold``. The clock inverters (``CKINVDC``) were barred too, after the
repair put one on a register output in the first run with the new netlist.

**Constant flip-flops.** The cell record of release 1.0 showed 503 tie cells
holding 504 flip-flops at 0: 496 reserved bits of the layer descriptor words,
the six reserved bits of the score word and two more. Commit ``709d53b``
keeps no register for the reserved bits, which the register map and the
score format give as 0. Sign-off's structure check then listed
``score_tdata[63:58]`` as constant outputs, which the configuration now allows
with that reason. The two remaining constant flip-flops are listed in the
integration notes with their reasons. Synthesis gives 66,774 cells and 16,857
registers (67,544 and 17,359).

**Clock tree.** Fourteen trees were built on release 1.0's placed database
with one option group changed at a time (buffer sizes, cluster size and
span, slew aim, leaf driver), and compared by the flow's own power report at
the fast corner with every clock net toggling, insertion, skew and register
slew. Some of them:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock power, fast corner, full activity (mW)
     - Internal part (mW)
     - Insertion (ps)
     - Skew (ps)
     - Register slew (ps)
     - Buffers (x12f, x8, x4, x2)
   * - release 1.0: BUFx4, x8, x12f
     - 28.9
     - 13.6
     - 355 to 376
     - 21.6
     - 39
     - 893, 744, 248, 0
   * - x12f left out, 24 sinks a cluster, BUFx2 allowed
     - 22.8
     - 8.7
     - 399 to 430
     - 31.2
     - 47
     - 172, 926, 293, 130
   * - x8 leaf drivers, 40 sinks a cluster within 40 um
     - 21.3
     - 7.6
     - 459 to 506
     - 47.4
     - 64
     - 191, 896, 17, 0
   * - slew aim 60 ps
     - 24.8
     - 10.2
     - 347 to 374
     - 27.0
     - 59
     - 922, 148, 23, 0
   * - slew aim 60 ps and x8 leaf drivers (chosen)
     - 21.6
     - 7.8
     - 382 to 406
     - 24.0
     - 60
     - 336, 674, 38, 0

The chosen tree keeps the x12f buffers in the trunk, where they hold the
insertion down, and drives each leaf cluster with a ``BUFx8``. On the routed
release 1.1 layout it has 923 buffers (353 x12f, 536 x8, 34 x4) against
1,912, levels 6 to 8 against 7 to 9, ``clk`` insertion of 369.9 to 396.6 ps
at SS at the registers against 378.6 to 404.5 ps, skew 23.1 ps against 24.6
ps, and clock-pin slew 41.0 ps against 26.1 ps (``runs/clock_tree.csv``).
The largest ``clk`` insertion in the views fell from 441, 311 and 237 ps to
424, 299 and 228 ps at SS, TT and FF. The ``pclk`` tree got the same leaf
drivers, and its insertion rose from 182 to 269 ps at SS.

**Threshold voltages.** ``flow/threshold.tcl`` (stage ``5_5_threshold``)
times both SDCs as two modes at both corners on extracted parasitics. In
passes from 120 ps of spare slack down to 5 ps it moves each candidate cell
to its highest twin of the same site, size, pins and function, and then steps
cells back one threshold voltage at a time on every path that misses the
margins (5 ps setup; hold 0 ps in ``func`` and 5 ps in ``shift``) until all
meet them. Clock network cells, macros, taps, ties and fill are left out, and
the drain stage ends keep the slowest stage's slack. On the release 1.1 layout
it made 11,982 swaps:

.. list-table::
   :header-rows: 1

   * - Class
     - Count
   * - flip-flop LVT to RVT
     - 2,008
   * - flip-flop SLVT to LVT
     - 312
   * - flip-flop SLVT to RVT
     - 586
   * - other LVT to RVT
     - 5,285
   * - other SLVT to LVT
     - 2,001
   * - other SLVT to RVT
     - 1,790

In the flow's own timing setup at the slow corner went from +8.3 to +5.0 ps
and hold at the fast corner from +13.1 to +13.5 ps; the SLVT share fell from
12.0% to 5.7%, and the drain stage spread from 44.0 to 21.4 ps. The stage left
one end, ``u_requant.g_lane[1].u_lane.total_q[43]``, 0.07 ps under its 5 ps
margin, because no swapped cell lay on its path, the path's nets or its leaf
clock nets. On release 1.0's layout the same stage lowered sign-off's logic
and clock power from 19.12 to 18.67 mW. The swaps are where the setup margin
went: sign-off's worst setup slack at SS is +7.9 ps, against +14.7 ps for
the layout before the stage (run d1) and +14.3 ps in release 1.0.

**Standalone hand-off constraints.** ``make views`` writes
``oatmeal_vqa.{func,shift}.{SS,TT,FF}.sdc`` with the mean-arrival port
references as numbers for each corner. The views check compared 1,986 port
slacks with those under the project SDC, largest difference 0.001 ps
(``score_tvalid`` setup, ``shift`` TT).

Timing
------

The five worst setup paths of ``clk`` in ``func`` at SS and the five worst
hold paths at FF (``shift`` at FF gives the same five), from r3's timing
reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
   * - setup, func SS
     - 7.9
     - ``u_array.g_row[2].g_column[7].u_pe.weight_q[1]``
     - ``u_array.g_row[2].g_column[7].u_pe.product_q[13]``
   * - setup, func SS
     - 8.4
     - ``u_array.g_row[2].g_column[7].u_pe.weight_q[1]``
     - ``u_array.g_row[2].g_column[7].u_pe.product_q[14]``
   * - setup, func SS
     - 8.7
     - ``u_array.g_row[0].g_column[2].u_pe.weight_q[1]``
     - ``u_array.g_row[0].g_column[2].u_pe.product_q[14]``
   * - setup, func SS
     - 8.8
     - ``u_array.g_row[7].g_column[7].u_pe.weight_q[2]``
     - ``u_array.g_row[7].g_column[7].u_pe.product_q[13]``
   * - setup, func SS
     - 9.1
     - ``u_array.g_row[0].g_column[2].u_pe.weight_q[1]``
     - ``u_array.g_row[0].g_column[2].u_pe.product_q[13]``
   * - hold, func FF
     - 12.2
     - ``patch_tdata[73]``
     - ``u_intake.g_skid[0].data[73]``
   * - hold, func FF
     - 12.9
     - ``u_regs.u_patches.count[1]``
     - ``u_regs.u_patches.count[0]`` SI (scan hop)
   * - hold, func FF
     - 13.2
     - ``patch_tdata[78]``
     - ``u_intake.g_skid[0].data[78]``
   * - hold, func FF
     - 13.3
     - ``u_array.g_row[2].g_column[0].u_pe.weight_q[2]``
     - ``u_array.g_row[2].g_column[0].u_pe.product_q[6]`` SI (scan hop)
   * - hold, func FF
     - 13.4
     - ``apb_pwdata[10]``
     - ``u_apb.hold_wdata[10]``

The worst setup paths are now the PE multiply, whose cells the threshold
stage raised to the margin; in release 1.0 the drain stage 6 transport into
the activation macros was worst.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r1)
     - Release 1.1 (r3)
   * - worst setup slack (func SS)
     - +14.3 ps
     - +7.9 ps
   * - worst hold slack (FF, both modes)
     - +11.7 ps
     - +12.2 ps
   * - clock skew, latency, clock-pin slew
     - 24.6 ps, 360 ps, 26.1 ps
     - 23.1 ps, 352 ps, 41.0 ps
   * - port-register skew on ``clk`` in ``func``, SS and FF (limit 33.7)
     - 7.1 ps, 8.5 ps
     - 8.2 ps, 6.8 ps
   * - static IR drop, VDD and VSS
     - 1.20%, 1.08%
     - 1.13%, 1.07%
   * - power on the workload (TT)
     - 69.2 mW
     - 67.1 mW
   * - cells, synthesized and placed
     - 67,544 and 85,573
     - 66,774 and 74,756
   * - cell area
     - 13,379 um2
     - 12,401 um2
   * - registers
     - 17,359
     - 16,857
   * - SLVT share of placed cells
     - 11.1%
     - 5.7%
   * - drain stage slacks and spread
     - 47.5, 53.2, 58.3, 40.3, 29.3, 14.3 ps; 44.0 ps
     - 48.3, 21.4, 19.5, 21.6, 20.6, 16.9 ps; 31.4 ps
   * - clones
     - 68
     - 54
   * - scan chains on ``clk``
     - 9 of 1,156 and 6 of 1,155
     - 3 of 1,122 and 12 of 1,121
   * - mutants, coverage
     - 27 of 30, 19 of 20; 99.2%, 98.4%
     - 27 of 30, 19 of 20; 99.2%, 98.4%
   * - largest ``clk`` insertion in the views, SS/TT/FF
     - 441, 311, 237 ps
     - 424, 299, 228 ps
   * - ``make views``
     - 2 minutes 32 seconds
     - 10 minutes 56 seconds (standalone constraints and their check)

Project checks
--------------

All passed in r3: drain stage slacks (spread 31.4 ps); clone record (273
broadcast registers, 54 clones); clock reports in both modes at both corners;
design check of the floorplan and final databases (starting utilization
62.4%, pins, keep-outs, orientation, scan chains, routing layers); SLVT share
5.7%; SRAM power; scan shift simulation of 16 chains and 16,911 flip-flops;
four-state reset simulation; counter proof and its planted fault; result ring
and array enable checks and their planted faults; equivalence of the
synthesized and final netlists with the RTL; cell record; clock tree; power
groups.

Not checked
-----------

The clock tree options were judged at the tree stage by the flow's power
report with every clock net toggling, not by sign-off's workload power; only
the chosen tree went through sign-off (runs d1 and r3). The starting
utilization on the new netlist is 62.4%, within one point of the
specification's 63%. SRAM timing and power remain estimates, and no chip-level
tool has read the views.
