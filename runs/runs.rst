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
