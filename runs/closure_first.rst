First closure of the layout
===========================

The first whole sign-off (``signoff_first.rst``) left six layout items open:
the starting utilization, 35 slew violations, a shift-mode hold miss from a
scan input port, the drain stage spread, two power-grid rules in the DRC deck,
and a clone step that had not run through the whole flow. Runs c1 to c5 in the
run table closed them one cause at a time. Each run is the full flow from the
floorplan, because every change touched either the floorplan or the settings
that all stages read.

Starting utilization
--------------------

The floorplan sized the core from the synthesized netlist and swapped in the
scan flip-flops afterwards, so the core was sized for 10,575 um2 of cells and
the floorplan held 11,855 um2 (66.6%). The swap now comes first. The frozen
outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die bounding box
     - 246.240 x 209.520 um (51,592 um2)
   * - notch
     - from x = 125.280 um and y = 106.920 um to the die's northeast corner
   * - core
     - L of three quarters of 120.960 x 102.600 um, 37,231.5 um2, 2.16 um
       inside the die
   * - starting utilization
     - 63.0% (11,855.4 um2 of cells with scan flip-flops and 11,597.0 um2 of
       macros)

Slew
----

The 35 pins over 320 ps at SS in the first sign-off were of two kinds. Most
were buffers that setup repair had added on long nets after the last slew
repair, which ran on placement estimates. Slew and load repair now runs again
on global routes (10% margin) and on the extracted routed database (5%). The
rest, and all 27 that remained in c3 (worst ``rebuffer4522/A`` at 371 ps),
were on the scan enable tree: ``scan_en`` is constant in both modes, so the
flow's timer gave its nets no slew and no repair touched them, while sign-off
measures them. The shift ECO now lifts the case analysis on ``scan_en`` and
``scan_mode`` for one slew repair, which found eight drivers over the limit in
c5 and resized them.

Shift-mode hold
---------------

Hold in ``shift`` was only repaired after the clock tree, on placement
estimates, with 5 ps of margin, and routing took up to 10 ps from the paths
from ``scan_in`` to the first scan input of each chain. The routed database now
gets a shift-mode ECO stage that repairs hold on extracted wires with 5 ps in
hand, scan input ports included. In c2 it started from -8.7 ps and ended at
+9.7 ps. Sign-off on c3 passed every hold item in both modes.

The first version ran the shift ECO after the functional one, and its 2,200
hold buffers and their rerouting took the functional setup to -4.4 ps in the
flow and -1.2 ps in sign-off (one endpoint in the PE multiplier). The shift ECO
now comes first, and the functional ECO keeps 5 ps of setup in hand for its own
rerouting (c4: +5.6 ps).

Drain stage balance
-------------------

The routed layout had stage slacks of +99.5, +52.8, +87.5, +19.3, +19.0 and
+16.5 ps (c2, spread 83 ps). Stages 1 and 3 are the AND-OR drain tree and the
compression rows, which are shallow for their cycle, and their surplus slack
only costs leakage because the drain has a fixed cycle count. The functional ECO
now ends with a threshold swap (``flow/drain_balance.tcl``): every
combinational cell in the fan-in of a stage whose worst slack lies more than
45 ps above the slowest stage moves to the next higher threshold voltage, and
goes back if its own slack falls within 10 ps of the slowest stage or its
output slew passes 250 ps. Swaps keep the footprint and pins, so no wire
changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - c2 before
     - c2 after
     - c5 flow
     - c3 with sign-off parasitics
   * - 1
     - 99.5
     - 51.6
     - 51.6
     - 63.9
   * - 2
     - 52.8
     - 52.8
     - 38.6
     - 47.7
   * - 3
     - 87.5
     - 45.4
     - 44.7
     - 51.1
   * - 4
     - 19.3
     - 19.3
     - 22.4
     - 27.7
   * - 5
     - 19.0
     - 19.0
     - 11.0
     - 17.4
   * - 6
     - 16.5
     - 16.5
     - 31.3
     - 42.1
   * - spread
     - 83.0
     - 36.3
     - 40.6
     - 46.5

The swap took 886 cells in c5. Stages 4 and 5 were not made faster.

Power grid DRC
--------------

The deck's M6.W.2 (1,242 markers) and V7.M7.EN.1 (311) lay on every crossing
of an M5 strap with an M8 strap. The via stack there filled the whole 2 um
crossing with cuts, so its M6 pads were 1.93 um tall, against a maximum M6
width of 0.64 um across the layer's direction. The M5 to M8 stacks now have at
most six rows of cuts (0.44 um pads). ``signoff run --only drc`` on c3 passed
(105 of the 525 windows drawn).

SRAM clock pins
---------------

Each SRAM clock gate (ICGx2) drives its macro's clock pin alone, from up to
42 um away, and the pin read 147 to 214 ps of slew at SS on placement
estimates. The clock tree step now sizes these gates to x5 and places each one
beside its macro's clock pin before the tree is built. On the routed c3, every
macro clock pin read 63 to 64 ps at SS.

Clones
------

The clone step made 59 clones of 16 broadcast registers in c3 to c5, and all
59 are in the final netlist (``clones.csv``). Equivalence of the c5 final
netlist with the RTL passed (scan held off, clones and scan outputs as the
configuration lists them).

Reset crossing
--------------

With the crossings listed, sign-off still failed ``reset/rst_n``: the core
reset port reaches ``core_reset_root`` as well as the synchronizer's first
stage. Synthesis built the scan-mode bypass mux as an OA222 gate,
``(~scan_mode | rst_n) & (scan_mode | second_stage) & (rst_n | second_stage)``,
whose last term is redundant. With ``scan_mode`` at 0 the gate gives
``second_stage`` alone and ``rst_n`` cannot move its output, but the term keeps
the structure connected, which case analysis cannot close. The crossing is now
listed as scheme ``other`` with that reason, which sign-off takes unverified.
Keeping the bypass as a real multiplexer in synthesis would let the check
verify it.

Sign-off of c5
--------------

The whole sign-off of c5 passed 27 checks, electrical (13 of 13), slack (36 of
36), clocks (16 of 16), drc, routing, macros, grid, ir, lvs and equiv among
them. It failed crossings on the reset bypass above, before the entry was
changed, and record, which wants a row in ``signoff.csv`` from a run with
``--record``. ``signoff run --only crossings`` on c5 with the new entry passed
9 of 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - c5
   * - setup slack
     - +0.9 ps
     - +6.3 ps
   * - hold slack
     - -4.9 ps
     - +12.9 ps
   * - pins over the slew limit
     - 35
     - 0
   * - judged DRC markers
     - 1,553
     - 0
   * - die area
     - 48,826 um2
     - 51,592 um2
   * - cell area
     - 13,310 um2
     - 13,436 um2
   * - power on the workload
     - 68.3 mW
     - 70.9 mW
   * - IR drop
     - within 3%
     - 1.15% (8.1 mV)
   * - clock skew, port skew
     - not recorded
     - 26.6 ps, 9.2 ps With sign-off's parasitics the drain stages of c5 read +63.9,
+47.7, +51.1, +27.7, +17.4 and +32.9 ps, a spread of 46.5 ps.

Not checked
-----------

The drc check samples windows, so the new via stacks were seen on 105 of 525
in c3. c4 had no sign-off run of its own. The threshold swaps of the drain
balance were judged at the slow corner only, and stages 4 and 5 were not made
faster, so the spread rests on lowering stages 1 to 3.
