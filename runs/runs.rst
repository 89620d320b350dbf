Layout runs
===========

Every run is the full design at eight columns. Setup and hold are the flow's
own figures at the last stage reached (setup at the slow corner, hold at the
worst corner, in ps, with extracted wires from detailed routing on and global
routes before it). Overflow is that of global routing. Cell area counts
standard cells without fill and taps. Runs c1 to c5 are the closure runs
recorded in ``closure_first.rst``. Each was checked by
``signoff run --only slack,electrical,clocks`` where a sign-off figure is
given.

.. list-table::
   :header-rows: 1

   * - Run
     - Description
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - Router DRC
     - Cells, area
   * - first
     - first routed layout, before the clone step, with its whole sign-off
       (``signoff_first.rst``)
     - final
     - +0.9 (sign-off)
     - 0
     - -4.9 (sign-off, shift, FF)
     - not recorded
     - 0
     - 85,163 cells, 13,310 um2
   * - c1
     - core sized with scan flip-flops in, slew and load repair on global
       routes
     - detailed route
     - +1.7
     - 0
     - +14.8
     - 0
     - 0
     - not recorded
   * - c2
     - c1 with the routed-database ECO stages, functional first
     - functional and shift ECO
     - +9.7 after the functional ECO
     - 0
     - -8.7 in shift before its ECO, +9.7 after
     - 0
     - 0
     - not recorded
   * - c3
     - c2 with six-row M5 to M8 power vias and the SRAM clock gates at x5
       beside their macros
     - final
     - -4.4 (sign-off -1.2, one endpoint)
     - -4.4
     - +14.7 (sign-off: every hold item passes)
     - 0
     - 0
     - 86,180 cells, 13,580 um2
   * - c4
     - c3 with the shift ECO ahead of the functional one, which keeps 5 ps of
       setup in hand
     - final
     - +5.6
     - 0
     - +14.7
     - 0
     - 0
     - 86,207 cells, 13,581 um2
   * - c5
     - c4 with slew repair of the scan enable tree in the shift ECO, case
       analysis lifted
     - final, whole sign-off
     - +5.6 (sign-off +6.3)
     - 0
     - +14.7 (sign-off +12.9)
     - 0
     - 0
     - 86,208 cells, 13,436 um2 (sign-off)
   * - f1
     - clean checkout of ``fd94ca0``, whole sign-off (``signoff_fd94ca0.rst``)
     - final
     - +12.2 (sign-off)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 86,578 cells, 13,372 um2
   * - f2
     - clean checkout of ``7559abb``: clones appended to the shortest scan
       chain, whole sign-off and every project check (``signoff_final.rst``)
     - final
     - +10.1 (sign-off)
     - 0
     - +11.3 (sign-off, shift, FF)
     - 0 (4 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 88,648 cells, 13,458 um2
   * - f3
     - clean checkout of ``d12e2f8``: outline fixed in the floorplan
       settings, reset bypass from a kept AO22 cell; whole sign-off and every
       project check, with ``--record`` (``release_1_0.rst``, before and after)
     - final
     - +14.3 (sign-off)
     - 0
     - +11.7 (sign-off, FF, both modes)
     - 0 (3 gcell edges one track over the adjusted capacity)
     - 0
     - 85,573 cells, 13,379 um2
   * - r1
     - release 1.0, clean checkout of ``2109acf`` (same layout files as
       f3): whole sign-off under the release bars, every project check and
       the views (``release_1_0.rst``)
     - final
     - +14.3 (sign-off)
     - 0
     - +11.7 (sign-off, FF, both modes)
     - 0 (3 gcell edges one track over the adjusted capacity)
     - 0
     - 85,573 cells, 13,379 um2
   * - r2
     - the checkout of r1 after it: ``make signoff SIGNOFF_FLAGS=--record``
       with its own output folder, every project check
       (``release_1_0.rst``); the record equals f3's byte for byte
     - final
     - +14.3 (sign-off)
     - 0
     - +11.7 (sign-off, FF, both modes)
     - 0 (3 gcell edges one track over the adjusted capacity)
     - 0
     - 85,573 cells, 13,379 um2
   * - d1
     - release 1.1 development: RTL without reserved-bit registers, chains
       stitched along the clock tree, delay cells for hold alone, x8 leaf
       clock buffers; no threshold stage; ``signoff run --only
       parasitics,slack,clocks,electrical,power`` (``release_1_1.rst``)
     - final
     - +14.7 (sign-off)
     - 0
     - +9.4 (sign-off, FF, both modes)
     - 0 (2 gcell edges one track over the adjusted capacity)
     - 0
     - 74,756 cells, 12,401 um2
   * - r3
     - d1 with the threshold stage, ``f3f13cf``: whole sign-off with
       ``--record`` and every project check (``release_1_1.rst``)
     - final
     - +7.9 (sign-off)
     - 0
     - +12.2 (sign-off, FF, both modes)
     - 0 (2 gcell edges one track over the adjusted capacity)
     - 0
     - 74,756 cells, 12,401 um2
   * - r4
     - release 1.1, clean checkout of ``37cd430`` (same layout as r3): whole
       sign-off under the release bars, every project check and the views
       (``release_1_1.rst``)
     - final
     - +7.9 (sign-off)
     - 0
     - +12.2 (sign-off, FF, both modes)
     - 0 (2 gcell edges one track over the adjusted capacity)
     - 0
     - 74,756 cells, 12,401 um2
   * - e1
     - ECO 1 development on r3's routed database: all eight weight bits gated,
       cells at the mean of their pins, no repair; the ECO stage's own timing
       (``release_1_2.rst``)
     - ECO routed
     - -218.3
     - not read
     - +13.5 (FF, both modes)
     - 0
     - 0
     - 74,820 cells
   * - e2
     - e1 with cells placed near their loads and sized for them
     - ECO routed
     - -94.5
     - not read
     - not read
     - 0
     - 0
     - 74,820 cells
   * - e3
     - the weight's low bit alone, tap buffers, data gates beside their
       registers, repairs limited to the ECO; the layout of r5
     - ECO routed
     - +5.0 (release 1.1's own ends; the ECO's worst +7.4)
     - 0
     - +13.5 (FF, both modes)
     - 0
     - 0
     - 74,842 cells
   * - r5
     - e3 at ``1fcc7e0``: whole sign-off of ``oatmeal_vqa_eco1`` with
       ``--record``, every ECO project check and the views
       (``release_1_2.rst``)
     - ECO final
     - +7.9 (sign-off)
     - 0
     - +12.9 (sign-off, FF, both modes)
     - 0 (incremental global route)
     - 0
     - 74,842 cells, 12,410 um2
   * - r6
     - release 1.2, clean checkout of ``21f81ea``: ``make final`` (release
       1.1's layout byte for byte), the ECO stage, both sign-off
       configurations under the release bars, every project check on both
       layouts and the ECO's views (``release_1_2.rst``)
     - ECO final
     - +7.9 (sign-off)
     - 0
     - +12.9 (sign-off, FF, both modes)
     - 0 (incremental global route)
     - 0
     - 74,842 cells, 12,410 um2
   * - t1
     - release 1.3's first layout with spare cells, each spare flip-flop on
       the ungated ``clk`` root before the tree (``release_1_3.rst``)
     - final; sign-off placement, timing, power and clocks
     - +6.4 (sign-off)
     - 0
     - +12.5 (sign-off)
     - not read
     - not read
     - 77,266 cells with 966 spares; ``clk`` tree 1,183 buffers, register
       skew 41.4 ps, logic and clock 17.90 mW
   * - t2
     - t1 with each spare flip-flop on the clock gate of its nearest gated
       register
     - final; sign-off power and clocks
     - +4.8 (flow)
     - 0
     - +14.0 (flow)
     - not read
     - not read
     - 78,413 cells; ``clk`` tree 1,077 buffers, logic and clock 17.21 mW
   * - t3
     - t2 with setup repair on the global routes kept to failing paths
     - final; sign-off slack, power and clocks
     - +1.3 (sign-off)
     - 0
     - +9.1 (sign-off)
     - not read
     - not read
     - 78,292 cells; logic and clock 16.97 mW, register skew 30.24 ps
   * - t4
     - t3 with a tree skew bound of 45 ps
     - final
     - +4.4 (flow)
     - 0
     - +10.4 (flow)
     - not read
     - not read
     - 78,448 cells; ``clk`` tree 916 buffers, register spread 39.6 ps in the
       flow's extraction
   * - t5
     - t3 with a hold margin of 8 ps at global routing
     - final
     - +2.0 (flow)
     - 0
     - +7.5 (flow)
     - not read
     - not read
     - 77,904 cells
   * - t6
     - the r7 layout's placement with no hold repair at the tree stage, hold
       left to the routed stages
     - final
     - +3.0 (flow)
     - 0
     - +13.5 (flow)
     - not read
     - not read
     - 78,073 cells; hold buffers before array registers 2,170 (2,173 in
       r7)
   * - s1
     - sign-off's ``equiv``, ``rtl`` and ``structure`` alone on the first
       netlist with spares (the t1 layout after its tree, written as DEF)
     - after the tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - structure 7 of 7, equiv 6 of 6, rtl 7 of 7, with no entry for the
       spares
   * - r7
     - t3 with the skew trim after routing, at ``8649581``: whole sign-off
       with ``--record`` and every project check (``release_1_3.rst``)
     - final
     - +4.7 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - not read
     - 0 (route gate of the CI dry run on the same layout)
     - 78,292 cells with 966 spares, 12,661 um2; register skew 27.8 ps,
       logic and clock 16.97 mW
   * - r8
     - release 1.3, clean checkout of ``adae6dd``: ``make final`` (r7's
       layout byte for byte), sign-off under the release bars, every project
       check and the views (``release_1_3.rst``)
     - final
     - +4.7 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - not read
     - 0 (sign-off routing and DRC)
     - 78,292 cells with 966 spares, 12,661 um2
   * - t7
     - r7's placement (``3_4_clone`` of ``adae6dd``) with each processing
       element's drain clock gate placed beside its compute gate before the
       tree
     - final; sign-off power alone
     - +2.4 (flow)
     - 0
     - +13.1 (flow)
     - not read
     - not read
     - 77,029 cells with 966 spares (76,063 without); ``clk`` tree 1,108
       buffers, skew 20.6 ps at the tree stage; hold buffers 3,917; logic
       and clock 17.10 mW
   * - t8
     - t7 with the 15 ps hold margin of global routing kept for the SRAM
       inputs alone (the other ends at 5 ps)
     - final
     - +2.4 (flow)
     - 0
     - +8.1 (flow)
     - not read
     - not read
     - 77,117 cells (76,151 without spares); hold buffers 4,003 against
       t7's 3,917; not taken
   * - t9
     - t7 with BUFx10 leaf drivers
     - final
     - +4.8 (flow)
     - 0
     - +14.0 (flow)
     - not read
     - not read
     - 76,615 cells (75,649 without spares); ``clk`` tree 1,034 buffers
   * - t10
     - t7 with a register clock slew aim of 70 ps
     - final
     - +3.7 (flow)
     - 0
     - +13.6 (flow)
     - not read
     - not read
     - 77,556 cells (76,590 without spares); ``clk`` tree 1,035 buffers
   * - t11
     - t9 with a slew aim of 65 ps
     - final
     - +4.2 (flow)
     - 0
     - +11.0 (flow)
     - not read
     - not read
     - 77,146 cells (76,180 without spares); ``clk`` tree 980 buffers
   * - t12
     - t9 with a slew aim of 70 ps
     - final; sign-off slack, electrical, clocks and power
     - +6.4 (sign-off)
     - 0
     - +13.7 (sign-off)
     - not read
     - not read
     - 76,746 cells (75,780 without spares); ``clk`` tree 942 buffers;
       logic and clock 18.03 mW, clock network 6.28 mW (the x10 leaves);
       not taken
   * - t13
     - t7 with a slew aim of 75 ps
     - final; sign-off slack, electrical, clocks and power
     - -6.3 (sign-off, ``patch_tdata[83]``)
     - -6.3
     - +12.4 (sign-off)
     - not read
     - not read
     - 75,938 cells (74,972 without spares); ``clk`` tree 781 buffers;
       routed spread 30.5 ps, which the skew trim could not move, since a
       clock gate drove the latest register; with the gate in the trim,
       27.0 ps (24 cells to LVT) and sign-off register skew 26.4 ps, clock
       slew at TT 46.5 ps; logic and clock 16.48 mW, clock network 4.76 mW
   * - t14
     - t13 with the late port budgets 12 ps tighter in the routed repairs
       and the threshold stage (the flow had read that port path at +5.3 ps)
     - final; sign-off slack, electrical and power
     - +7.5 (sign-off)
     - 0
     - +12.4 (sign-off)
     - not read
     - not read
     - 75,938 cells (74,972 without spares); logic and clock 16.48 mW; the
       layout that ``af9ec68`` builds, byte for byte
   * - r9
     - t14's layout at ``a28f777``: whole sign-off with ``--record`` and every
       project check (``release_1_3.rst``)
     - final
     - +7.5 (sign-off)
     - 0
     - +12.4 (sign-off, FF)
     - not read
     - 0 (sign-off routing and DRC)
     - 75,938 cells with 966 spares, 12,467 um2; ``clk`` tree 781 buffers,
       register skew 26.4 ps, logic and clock 16.48 mW
   * - r10
     - release 1.3, clean checkout of ``db31390``: ``make final`` (r9's
       layout byte for byte), sign-off under the release bars, every project
       check and the views (``release_1_3.rst``)
     - final
     - +7.5 (sign-off)
     - 0
     - +12.4 (sign-off, FF)
     - not read
     - 0 (sign-off routing and DRC)
     - 75,938 cells with 966 spares, 12,467 um2
   * - e1
     - ECO 2 on release 1.3's final database (``release_1_4.rst``, Closure):
       spare flip-flop beside RUN on RUN's leaf, inverter and three BUFx2
       to the pool
     - ECO edit, timed on the placement
     - -42.3 (through the change)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - e2
     - e1 with the buffers on the flip-flop's QN and a NAND2 at the pool
     - ECO edit
     - -54.3 (through the change)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - e3
     - the register in a pool cluster on the pool's leaf
     - ECO edit
     - -136.0 (its input)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - e4
     - e1 with four inverting INVx2 repeaters and a NAND2
     - ECO edit
     - -6.4 (through the change)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - e5
     - e4 with a pin swap on a restart OR4 and a second inverter on QN
     - ECO edit
     - -14.8 (through the change)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - A1
     - the register in ``spare12``, 42 um toward the pool
     - ECO edit
     - -27.2 (through the change)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - e6
     - A1 with QN lightly loaded, two stages to the pool
     - ECO edit
     - -3.1 (the FRAMES = 0 term)
     - not read
     - not read
     - not routed
     - not routed
     - no cell added or moved
   * - e7
     - e6 with the unit-walk restart term gated instead
     - ECO edit
     - +12.6 (through the change)
     - not read
     - +35.0 (through the change)
     - not routed
     - not routed
     - no cell added or moved
   * - e8
     - e7 routed on M2 to M5 with every other net held; register block's own
       decode tapped; sign-off slack and electrical passed on it (t1)
     - ECO final
     - +1.8 on a path through the tapped decode (+6.9 in release 1.3)
     - 0
     - +13.9
     - 0
     - 0
     - no cell added or moved; M6 and M7 changed on three rerouted nets
   * - e9
     - decode from nets with slack, clock leaf and taps below M6; the layout
       that ``make eco`` builds from ``738c9ea`` on; sign-off slack,
       electrical and clocks passed on it (t2: setup +7.4, hold +12.4,
       register skew 26.4 ps)
     - ECO final
     - +2.5 (block); +31.6 through the change
     - 0
     - +13.9; +16.9 through the change
     - 0
     - 0
     - no cell added or moved; 29 nets changed, on M1 to M5 and V1 to V4
   * - r11
     - e9's layout, ``signoff run signoff/oatmeal_vqa_eco2.toml --record``
       and every project check on the ECO layout (``release_1_4.rst``); then
       ``--only frozen`` with the ``except`` entry (r11f)
     - final
     - +7.4 (sign-off)
     - 0
     - +12.4 (sign-off, FF)
     - not read
     - 0 (sign-off routing and DRC)
     - 75,938 cells with 966 spares, 12 in use, 12,467 um2; ``frozen``
       failed on the moved clock sink, then 16 of 16 with its entry; logic
       and clock 16.483 mW, register skew 26.4 ps
   * - r12
     - release 1.4, clean checkout of ``2a307d9``: ``make final`` (release
       1.3's layout byte for byte), ``make eco`` (r11's layout byte for
       byte), sign-off of both configurations under the release bars, every
       project check on both layouts, and the views of both
       (``release_1_4.rst``)
     - final
     - +7.4 (sign-off, ECO)
     - 0
     - +12.4 (sign-off, FF)
     - not read
     - 0 (sign-off routing and DRC)
     - 75,938 cells with 966 spares, 12 in use, 12,467 um2; SIGNOFF PASS
       for both configurations

   * - a1
     - release 1.5, first layout at 625 ps: ECO 2 in the RTL, synthesis and
       flow with the 1.6 GHz constraints, release 1.3's settings
     - final
     - -12.7 (threshold stage), -12.7 before it
     - -6,535
     - +11.4
     - not read
     - 0
     - 78,931 cells with spares; carry-propagate add -12.7 behind a 39 ps hold
       buffer and 33 ps of skew between gated branches
   * - a2
     - a1 with 15 ps of setup margin before routing, control clusters' spare
       flip-flops on the ungated clk net
     - final
     - -24.6
     - -14,458
     - +13.8
     - not read
     - 0
     - 77,922 cells; the intake's entry gate -11.4 from patch_tvalid through
       four cells (flow timer, extracted, no port margin)
   * - a3
     - a2 with ``entry_open`` decoded a cycle ahead in the intake
     - routed repairs (threshold stage stopped on a port in a failing path)
     - -16.1 (with the 12 ps port margin)
     - -65
     - +12.0
     - not read
     - 0
     - 78,262 cells; the pool's output gate -9.3 from score_tready, the
       intake's ``entry_open`` -3.3
   * - a4
     - a3 with both outcomes of a push formed from registers, port-fed clock
       gates on SLVT, the threshold stage mended
     - final
     - +5.0; +0.7 (sign-off, 1.6 GHz), +49.1 (sign-off, 1.485 GHz)
     - 0
     - +12.8 (sign-off, FF)
     - not read
     - 0
     - 78,487 cells; logic and clock 17.83 mW at 1.6 GHz and 17.07 mW at
       1.485 GHz; the worst path at sign-off patch_tdata[102] into the skid
       buffer behind a 25 ps hold buffer; coverage clusters' flip-flops
       ungated too
   * - a5
     - a4 with the coverage clusters' spare flip-flops gated again
     - final
     - -5.3 (with the 12 ps port margin)
     - -747
     - +13.3
     - not read
     - 0
     - 79,058 cells; every class positive without the port margin (input
       ports +9.1)
   * - a6
     - a5 with 5 ps of hold margin at global routing, not 15; the layout of
       ``a2b11fb`` and the release
     - final
     - +0.7 (with the 12 ps port margin); +3.7 (sign-off, 1.6 GHz)
     - 0
     - +7.3; +4.9 (sign-off, FF)
     - 1 gcell edge, with free tracks
     - 0
     - 78,651 cells with spares, 24,353 um2 (flow); logic and clock 17.44
       mW at 1.6 GHz
   * - a7
     - a6 with a 24 ps port margin; then the threshold stage with a limit of
       its own for each end (not taken)
     - final
     - -11.3 (with the 24 ps port margin); the SRAM address path from
       ``u_regs.host_write`` -3.8 without it
     - -4,848
     - +7.3
     - not read
     - 0
     - 78,650 cells; the port margin could not be met, and the threshold stage
       then let every end fall to the worst one
   * - r13
     - a6's layout, ``make signoff SIGNOFF_FLAGS=--record`` in ``a2b11fb``:
       both configurations and every project check (``release_1_5.rst``)
     - final
     - +3.7 at 625 ps, +52.1 at 673.4 ps (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 1 gcell edge, with free tracks
     - 0 (sign-off routing and DRC)
     - 78,651 cells with 966 spares, 12,611 um2; SIGNOFF PASS for both
       configurations, 28 passed each; logic and clock 16.709 and 17.435 mW
   * - r14
     - release 1.5, clean checkout of ``cf771c1``: ``make final`` (r13's
       layout byte for byte), sign-off of both configurations under the
       release bars, every project check, and the views (``release_1_5.rst``)
     - final
     - +3.7 at 625 ps, +52.1 at 673.4 ps (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - not read
     - 0 (sign-off routing and DRC)
     - 78,651 cells with 966 spares, 12,611 um2; SIGNOFF PASS under the
       release bars for both configurations, record 22 of 22 each

Runs t7 to t14 began from r7's placement, which the flow rebuilds unchanged
up to the clock tree. Before them, trees were built on the same placement and
judged at the tree stage alone, without routing:

- moving each drain gate's clock pin onto its compute gate's leaf net after
  the tree: 282 fewer hold buffers at the tree stage, but a register spread
  of 61 ps at the slow corner; moving the compute gate instead: 89 ps;
- ``repair_clock_tree`` after the tree, alone or after that move: spreads of
  39 and 71 ps;
- ``-may_skew 10`` and ``-useful_skew 10``: the same tree as without them;
- every ``ICGx2`` upsized to ``ICGx4`` before the tree: 1,397 buffers;
- clusters of 32 sinks, or 30 and 40 um spans: 1,084 to 1,183 buffers with
  35 to 43 ps of skew;
- with the gates paired and x10 leaves, each compute gate driving its leaf
  buffers without the root buffer under it: a spread of 54 ps, and 46 ps
  after ``repair_clock_tree``;
- with the gates paired, an 80 ps aim: 961 buffers with 38 ps of skew.
