==============================
oatmeal-VQA integration notes
==============================

``oatmeal_vqa`` is delivered as one flat ASAP7 hard macro with its own clock
trees, power grid and scan chains. Each decode pipe of the transcoder carries
one instance. These notes give what the chip needs to place, supply, connect
and time the macro. Port behaviour is specified in *oatmeal-VQA interface*,
and the units, clocks and modes in *oatmeal-VQA specification*.

These notes describe release 1.5. It is one layout, built with the core
clock at 1.6 GHz and signed off at both speed grades, 1.485 GHz and 1.6 GHz,
on the same netlist, DEF and GDS (section `Speed grades`_). Its function is
release 1.4's, cycle for cycle. Release 1.4 added CONTROL bit 1,
WEIGHTED_ONLY (*oatmeal-VQA interface*, CONTROL; *oatmeal-VQA
specification*, section Output pool), as metal-only ECO 2 on release 1.3's
layout, and from release 1.5 the bit is in the RTL. With the bit at 0, its
reset value, the function is release 1.3's.

Figures come from record run r13, the whole sign-off of this layout in both
configurations with its record written
(``make signoff SIGNOFF_FLAGS=--record``). Where a figure depends on the clock
period, it is given for each grade. Logic and clock power on the workload at
TT is 16.709 mW at 1.485 GHz and 17.435 mW at 1.6 GHz, and the spare cells
draw 0.0376 and 0.0401 mW of it. The worst setup slack is +52.1 ps at
1.485 GHz and +3.7 ps at 1.6 GHz, and the worst hold slack +4.9 ps at both.
Register clock skew on ``clk`` is 30.6 ps, which is over the specification's
tree target of 30 ps and remains open (section `Clock tree`_). The run is
recorded in ``runs/release_1_5.rst``.

Releases 1.1 (commit ``37cd430``), 1.2 (commit ``21f81ea``), 1.3 (commit
``db31390``) and 1.4 (commit ``2a307d9``) came before it. Release 1.2 was
release 1.1's routed layout with functional ECO 1 made on it, release 1.3
folded ECO 1 into the RTL and laid the block out again with spare cells, and
release 1.4 was release 1.3's routed layout with ECO 2. Each is rebuilt in a
checkout of its commit: ``make final`` for 1.1 and 1.3, then ``make views``,
for 1.2 ``make final``, ``make eco-source eco-synth eco`` and ``make
eco-views``, and for 1.4 ``make final``, ``make eco`` and ``make eco-views``,
which write its views to ``build/eco2/views/``.

Speed grades
============

The block is sold in two speed grades from the one layout. Both grades take
the same LEF abstract, GDS, netlist, SPEF and timing models, and they differ
only in the period of ``clk`` in ``func`` and in what follows from it.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.485 GHz grade
     - 1.6 GHz grade
   * - ``clk`` period in ``func``
     - 673.4 ps
     - 625.0 ps
   * - block constraints, ``func``
     - ``constraints/oatmeal_vqa.func.sdc``
     - ``constraints/oatmeal_vqa_1600.func.sdc``
   * - block constraints, ``shift``
     - ``constraints/oatmeal_vqa.shift.sdc``
     - the same file
   * - hand-off constraints, ``func``
     - ``oatmeal_vqa.func.SS.sdc``, ``.TT.sdc``, ``.FF.sdc``
     - ``oatmeal_vqa.func_1600.SS.sdc``, ``.TT.sdc``, ``.FF.sdc``
   * - hand-off constraints, ``shift``
     - ``oatmeal_vqa.shift.SS.sdc``, ``.TT.sdc``, ``.FF.sdc``
     - the same files
   * - timing models
     - ``oatmeal_vqa_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the same files
   * - bound on ``rst_n`` to its synchronizer, and on the APB bridge crossing
       each way
     - 673.4 ps
     - 625.0 ps
   * - power of each SRAM accessed every cycle, on top of its Liberty power
       (estimate)
     - 3.0 mW
     - 3.24 mW
   * - patches per second on the throughput workload, at 5,177 cycles a patch
     - 286,846
     - 309,059
   * - sign-off configuration
     - ``signoff/oatmeal_vqa.toml`` with ``design.json``
     - ``signoff/oatmeal_vqa_1600.toml`` with ``design_1600.json``

For the chip, only the period of the core clock changes between the grades.
The chip times its ``clk`` paths to and from the block at the grade's period,
the one-period bounds on ``rst_n`` and on the APB bridge crossing follow it,
and dynamic power rises with the clock at the same energy per cycle. The port
budgets (300 ps in and 270 ps out on the streams, 2.5 ns each way on APB), the
APB clock of 200 MHz, the ``shift`` mode at 100 MHz, the clock uncertainty and
every exception are the same at both grades, and so is every cycle count of
the interface.

One timing model for each corner serves both grades. It is written from the
1.6 GHz ``func`` constraints, and the period of ``clk`` enters none of its
arcs. The model writer takes from the constraints the clocks and their ports,
the case analysis that holds ``scan_mode`` and ``scan_en`` at 0, the derates,
the clock uncertainty and the exceptions given with ``-from``, and it sets
port delays and loads of its own. In a trial on release 1.3's layout, the
models written from the 1.485 GHz constraints were the same as the 1.6 GHz
ones at every corner, byte for byte; that trial was not repeated on release
1.5's layout.
The chip's own clock therefore sets the period at which the block is timed,
and the grade is chosen by the chip's constraints alone. Each model also
gives the block's minimum period of ``clk`` and of ``pclk`` at its corner,
setup uncertainty included, against which a chip timer can check the chip's
clock.

Outline
=======

The die is a rectangle of 246.24 by 209.52 um with its northeast quarter
removed for the decoder's frame writer. The notch spans x from 125.28 to
246.24 um and y from 106.92 to 209.52 um, so the L-shaped outline covers
39,181.7 um2, as in release 1.1. Coordinates here are in the macro's own
frame, with the origin at the southwest corner and orientation N.

The notch is empty on every layer. The views check fails on any shape of the
GDS in it, and the LEF abstract leaves it free of obstructions. The LEF's
``SIZE`` is still the bounding rectangle, because the kit's technology LEF
defines no overlap layer with which an abstract could give a non-rectangular
outline. A chip placer that tests macro overlap by bounding box will therefore
report the frame writer as overlapping the macro, and that overlap is intended.

The core sits 2.16 um inside the die on every edge. Signals inside the block
are routed on M2 to M7. The power grid uses M1 and M2 rails, M5 straps and an
M8 and M9 mesh.

Pins
====

Every signal pin is one rectangle on the layer given below, 0.4 um deep. Pins
on the south edge touch the die edge. Pins on the notch's two inner edges
stand 0.1 um inside the die, and the LEF leaves a cut in the obstruction from
each of them out to the edge so that a chip wire can reach them.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - Patch stream, low half
     - ``patch_tvalid``, ``patch_tready``, ``patch_tdata[63:0]``
     - notch, west-facing edge at x = 125.28
     - M6
     - y 117.5 to 200.7
   * - Patch stream, high half
     - ``patch_tdata[127:64]``, ``patch_tlast``
     - notch, south-facing edge at y = 106.92
     - M5
     - x 136.0 to 234.4
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x 10.6 to 50.2
   * - APB
     - ``apb_*``
     - south
     - M5
     - x 51.4 to 152.2
   * - Clocks and resets
     - ``presetn``, ``pclk``, ``clk``, ``rst_n`` (west to east)
     - south
     - M5
     - x 153.4 to 157.0
   * - Score stream
     - ``score_tvalid``, ``score_tready``, ``score_tdata[63:0]``
     - south
     - M5
     - x 158.2 to 236.2

The exact position of each pin is in the LEF abstract. Pins, their layers and
their order are unchanged from release 1.1.

Supply
======

``VDD`` and ``VSS`` are the only supply pins. Both are vertical M9 straps 2.0 um
wide, each net repeating every 6.0 um, with ``VSS`` straps starting at
x = 2.16 um and ``VDD`` straps at x = 5.16 um (left edges). They run from
y = 2.15 um to 207.37 um in the west leg and to 105.92 um in the east leg,
41 straps of ``VSS`` and 40 of ``VDD``. The chip connects its bumps or its own
grid to these straps from above M9. The abstract leaves the layers above M9
open over the block for that purpose. Supply pins and grid are unchanged from
release 1.1.

IR drop
-------

The specification allows the block a static drop of 3% on each rail. In a
hierarchy the levels' drops add, so the chip's own drop from the bumps down to
these straps comes on top of the block's figure.

The block's drop was analysed with ideal sources on the M9 straps, placed as
bumps 50 um apart on each rail and checkered between the rails, each on the
nearest strap of its net. There are 16 points for ``VDD`` and 14 for ``VSS``,
listed in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Rail
     - Grade, power of each SRAM
     - Static drop
     - Share of the 3%
     - Worst point
   * - ``VDD``
     - 1.485 GHz, 3.0 mW
     - 7.95 mV (1.14%)
     - 38%
     - weight memory bank 2
   * - ``VDD``
     - 1.6 GHz, 3.24 mW
     - 8.50 mV (1.21%)
     - 40%
     - weight memory bank 2
   * - ``VSS``
     - 1.485 GHz, 3.0 mW
     - 7.55 mV (1.08%)
     - 36%
     - a ``clk`` leaf buffer in the northwest leg (x 49.4, y 154.4 um)
   * - ``VSS``
     - 1.6 GHz, 3.24 mW
     - 8.11 mV (1.16%)
     - 39%
     - the same leaf buffer

These are results of record run r13 at the typical corner (0.70 V), each grade
with its own workload power, and they rest on the SRAM estimate given under
`Known limitations`_. A chip that feeds the straps more coarsely than assumed
here must analyse the block's drop again with its own source points.

Power
-----

Power is that of the final netlist with its extracted parasitics on the
testbench's throughput workload at the typical corner, from record run r13.
The ``workload`` run lasts 94.9 us at 1.485 GHz and 92.0 us at 1.6 GHz.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.485 GHz (mW)
     - 1.6 GHz (mW)
   * - 15 SRAM macros, 3 mW (1.485 GHz) or 3.24 mW (1.6 GHz) each added to
       their Liberty power
     - 50.06
     - 53.77
   * - clock tree and clock gates
     - 5.00
     - 5.27
   * - registers
     - 7.81
     - 8.14
   * - combinational logic
     - 3.90
     - 4.02
   * - total
     - 66.77
     - 71.21

The standard cells alone draw 16.71 mW at 1.485 GHz and 17.44 mW at 1.6 GHz,
about 1.32 and 1.38 W per mm2 of their own area. ``scripts/power_groups.tcl``
sums sign-off's power of each cell by unit and by kind into
``runs/power_groups.csv`` (1.485 GHz) and ``runs/power_groups_1600.csv``
(1.6 GHz):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - 1.485 GHz (mW)
     - 1.6 GHz (mW)
   * - array (``u_array``)
     - 35,787
     - 11.01
     - 11.40
   * - top level, mostly the clock trunk
     - 780
     - 1.77
     - 1.90
   * - activation feeder (``u_act_feed``)
     - 5,922
     - 1.17
     - 1.22
   * - requantizer (``u_requant``)
     - 18,269
     - 0.61
     - 0.64
   * - the other ten units
     - 16,927
     - 2.11
     - 2.24
   * - spare cells
     - 966
     - 0.04
     - 0.04

A cell added by the flow counts in the unit whose cells it drives, and the
spare cells are counted apart from the units. The clock network (1,026
``clk`` and 29 ``pclk`` buffers, 308 clock gates) draws 5.00 mW of the
16.71 mW at 1.485 GHz and 5.27 mW of the 17.44 mW at 1.6 GHz, and the 4,543
hold buffers draw 0.09 mW at either grade.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.485 GHz (0.6734 ns) or 1.6 GHz (0.625 ns), by speed grade
     - 100 MHz
   * - APB
     - ``pclk``
     - 200 MHz (5.0 ns)
     - 100 MHz

The two clocks are asynchronous to each other in both modes, and the chip need
not relate them. The APB bridge is the only crossing inside the block. Setup
uncertainty is 20 ps and hold uncertainty 8 ps on both clocks.

Each clock has its own tree inside the block, rooted at its port. The timing
models give the insertion from the port to the registers as clock tree path
delays. In the views of release run r14 the largest ``clk`` insertion is
413.8 ps at SS, 290.1 ps at TT and 221.4 ps at FF; each model gives the
whole range for both clocks at its corner. The chip's clock tree must balance
its own sinks against these figures. Against release 1.3's views (401.8, 288.7
and 224.7 ps) the largest insertion is 12.0 ps later at SS and 3.3 ps earlier
at FF.

Clock tree
----------

The ``clk`` tree is built of 1,026 buffers (355 ``BUFx12f``, 655 ``BUFx8`` and
16 ``BUFx4``, no inverters) on M4 to M7, with M5 preferred. Every buffer is
RVT except 40 (6 ``BUFx12f``, 33 ``BUFx8`` and 1 ``BUFx4``), which the flow's
routed ECO stage moves to LVT, in the same footprint, to trim the register
skew, together with one clock gate that drives its registers itself. The clock
gates whose enable comes from an input port are SLVT, for setup: the intake's
two entry gates and the pool's output gate on ``clk``, and the APB bridge's
hold gate on ``pclk``. Most leaf clusters are driven by a ``BUFx8``, aimed at
a register clock slew of 75 ps at the slow corner (48.1 ps at the largest
clock pin at TT). Each processing element's two clock gates stand side by side
on one leaf. The tree drives 292 clock gates, the 15 SRAM clock gates and 864
ungated registers, the 15 spare flip-flops of the control clusters among them.
The 292 gates drive the other 16,011 registers, the 31 other spare flip-flops
among them, and each SRAM clock gate drives its macro's clock pin. Every
register sits 5 to 7 buffers below the port. The SRAM clock pins are held off
the tree while it is built and are then joined to their gates, so the tree
balances each SRAM's clock gate with the registers and the gate's own delay
falls on the SRAM. The ``pclk`` tree has 29 buffers and 5 to 6 levels to its
93 registers.

Insertion from the clock port at each kind of sink, from
``runs/clock_tree.csv`` (written by ``scripts/clock_tree.tcl`` on the final
database with the parasitics of record run r13, late arrivals with the 5%
derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, ungated registers
     - 864
     - 366.5 / 376.1 / 394.8
     - 188.5 / 198.0 / 213.1
   * - ``clk``, clock-gate clock pins
     - 292
     - 209.5 / 289.8 / 355.7
     - 109.5 / 155.2 / 190.8
   * - ``clk``, registers behind clock gates
     - 16,011
     - 369.3 / 385.9 / 397.5
     - 194.3 / 204.5 / 218.1
   * - ``clk``, SRAM clock gates
     - 15
     - 354.2 / 366.2 / 394.3
     - 193.8 / 199.6 / 212.7
   * - ``clk``, SRAM clock pins
     - 15
     - 428.0 / 442.7 / 470.4
     - 228.8 / 235.9 / 248.7
   * - ``pclk``, all registers
     - 93
     - 231.0 / 233.2 / 234.1
     - 121.8 / 126.2 / 129.1

The registers of ``clk`` lie within 31.0 ps of each other at SS in this table,
and sign-off gives their skew as 30.6 ps. That is over the specification's
tree target of 30 ps (*oatmeal-VQA specification*, section Clock tree), and
the target is open in this release. The routed ECO stage's skew trim stopped
at its limit of 40 rounds at 30.5 ps in the flow's timer. Trials with more
rounds reached 27.0 ps but lost 3 to 7 ps of setup, so they were not taken.
Sign-off times the block with the tree's own arrivals, so its slacks at both
grades include this skew. The SRAM clock pins arrive about 57 ps after the
registers. That gives the paths into the SRAMs as much more setup time and
takes it from the read data, and the hold repair at the SRAM inputs adds delay
to make up for it.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may be asserted asynchronously in any cycle, and are synchronized
inside the block. The reset rules are given in *oatmeal-VQA interface*,
section Resets. In short, each reset must be held low for at least 100 ns with
both clocks running, and after ``rst_n`` rises the patch stream accepts beats
within 8 ``clk`` cycles and APB transfers reach the registers within 8 ``pclk``
cycles. A scan shift overwrites every SRAM, the weight memory included, so it
must be followed by a core reset and the weights must be written again.

Either reset may be used alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core domain returns to its reset state (registers, queue, ring,
       score FIFO, any patch in progress), and the weight memory keeps its
       contents, so the host must program the network registers again. APB
       transfers during the reset end with ``apb_pslverr`` and no effect.
   * - ``presetn`` alone
     - Only the APB half of the bridge returns to idle. Core registers and
       both streams carry on, and a write in progress is performed once or
       not at all.

In ``func`` each reset port is timed only to its synchronizer, within one
period of its own clock, and has no hold requirement. For ``rst_n`` that is
673.4 ps at 1.485 GHz and 625.0 ps at 1.6 GHz, and for ``presetn`` 5 ns.
Each synchronizer's ``scan_mode`` bypass is a kept and-or cell, so that with
``scan_mode`` at 0 the port reaches only the synchronizer's first stage, which
the sign-off crossing check verifies as a reset crossing.

Port timing
===========

The specification's port budgets are the delays outside the block. They count
from the mean clock arrival at the block's own registers, and the constraints
of both modes set them that way. The timing models carry no budgets. They give
setup and hold arcs at the ``clk`` and ``pclk`` pins, with the block's clock
insertion included, against which the chip times its own paths. Every port is
budgeted for a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. The budgets are
the same at both speed grades and unchanged from release 1.1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``patch_tdata``, ``patch_tvalid``, ``patch_tlast``
     - ``clk``
     - input delay at most 300 ps, hold at 0
     - 2.0 ns
   * - ``patch_tready``
     - ``clk``
     - output delay at most 270 ps, hold at 0
     - 2.0 ns
   * - ``score_tdata``, ``score_tvalid``
     - ``clk``
     - output delay at most 270 ps, hold at 0
     - 2.0 ns
   * - ``score_tready``
     - ``clk``
     - input delay at most 300 ps, hold at 0
     - 2.0 ns
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - ``pclk``
     - input delay at most 2.5 ns, hold at 0
     - 2.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output delay at most 2.5 ns, hold at 0
     - 2.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - not timed
     - 2.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - not timed
     - 2.0 ns
   * - ``scan_mode``, ``scan_en``
     -
     - held at 0
     - held at 1

Patch inputs enter boundary registers and outputs leave from registers.
``score_tready`` is the exception. It enables the score output registers in
the cycle in which it arrives, so it has no boundary register, and those
registers sit beside the south pins.

Scan
====

The block has full scan with 16 chains, shifted at 100 MHz with ``scan_mode``
and ``scan_en`` at 1. The test pins are:

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - tied to 0
     - 1: bypasses both reset synchronizers and enables ``scan_out``
   * - ``scan_en``
     - tied to 0
     - 1: selects the scan input of every flip-flop and opens every clock
       gate through its test enable
   * - ``scan_in[15:0]``
     - not used; tie to 0 or drive from the test controller
     - chain inputs, chain 15 on ``pclk``
   * - ``scan_out[15:0]``
     - 0
     - chain outputs

Each clock shifts its own chains, and no chain mixes them. ``scan_out`` is
gated by ``scan_mode`` and is 0 in ``func``. There is no at-speed capture
mode. After a shift the block needs a core reset and its weights again
(*oatmeal-VQA interface*, section Resets). Chain lengths of the final layout
in record run r13:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 14
     - ``clk``
     - 1,125 each (16,875 in all on ``clk``, the 46 spare flip-flops among
       them)
   * - 15
     - ``pclk``
     - 93

The chains are stitched again once the clock tree is built, leaf by leaf along
the tree, so that neighbours on a chain share a clock buffer. The 61 register
clones (60 of the array's wave and drain-select registers and one of a row
bias register) are scan flip-flops on the chains like any other. The hand-off
holds no test patterns.

Cells
=====

Synthesis gives 68,932 cells, the 15 SRAMs included, and the final database of
record run r13 holds 78,666 without filler, decap and tap cells (78,651
standard cells, 966 of them spare cells). ``scripts/cell_origin.tcl`` compares
the netlist with the database of each flow stage and writes
``runs/cells_added.csv``, from which the table is taken, and the figures of
the final layout in ``runs/cell_figures.csv``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Added
     - Removed
     - Stages
   * - scan flip-flop swap (16,861 flip-flops, none added)
     - 0
     - 0
     - floorplan
   * - spare cells
     - 966
     - 0
     - spare stage
   * - register clones (61 flip-flops, 46 inverters)
     - 107
     - 0
     - clone step
   * - clock tree
     - 1,055
     - 0
     - clock tree
   * - hold repair in ``func``
     - 4,055
     - 0
     - clock tree (1,828), global route (2,188), others (39)
   * - hold repair in ``shift``
     - 488
     - 0
     - shift hold (122), shift ECO (366)
   * - slew and load repair
     - 3,942
     - 1,307
     - global placement (3,675), clone step (237), others (30)
   * - port buffers
     - 222
     - 1
     - global placement
   * - setup repair
     - 1,325
     - 224
     - repair (760), clock tree (202), clone step (363)
   * - tie cells
     - 2
     - 0
     - repair
   * - scan output gates
     - 16
     - 0
     - scan stitching
   * - synthesized cells removed by repair
     - 0
     - 912
     -

The threshold stage changes no cell count: it gave 13,164 cells a higher
threshold voltage. Of the 4,543 hold buffers, 55 drive only scan inputs,
because the chains are stitched along the clock tree once it is built. The
flow frees the delay cells only inside hold repair, but the setup repair of
the clock tree stage placed one all the same, ``rebuffer7173`` as an
``HB2xp67`` (``delay_cells_placed_by_other_repair`` is 1). Hold repair also
resized 73 port buffers and rebuffers into delay cells where that mended a
hold miss.

Apart from the 46 spare flip-flops, whose data input is tied low (section
`Spare cells`_), two flip-flops keep a constant data input. Synthesis keeps
both because every RTL register is kept for the register-by-register
comparison:

* ``u_array.drain_column_q[3]``, bit 3 of the drain column number, which is
  0 at 8 columns and is needed at 9 and 10 columns.
* ``u_sequencer.weight_count[1]``, bit 1 of a layer's weight word count. The
  count is either eight times the words of a layer or a kernel area of 1, 4,
  9 or 16, and none of these has bit 1 set.

Spare cells
===========

Release 1.5 holds 46 clusters of 21 spare cells, 966 cells in all (1.23% of
the 78,651 placed standard cells), each cluster on 2.04 um2. Of the clusters,
29 stand on the grid over the standard-cell area of the L, 15 beside the
control logic and 2 where logic would otherwise be out of reach. The control
clusters are 9 at the pool's control registers in the southeast leg and 2
each at the sequencer, at the intake and at the APB bridge with its register
block. None stands in the notch, on a macro halo or in the hold-buffer band
along an SRAM's pin edge. The plan, the mix and the rules for using the
spares are in *oatmeal-VQA specification*, section Spare cells.

The spare check (``scripts/spare_check.tcl``) writes two tables from the
final database and netlist:

* ``runs/spare_cells.csv`` gives each cluster with its region, centre, cells
  by kind, tie cells, and the flip-flop's clock leaf, clock gate and place on
  its chain.
* ``runs/spare_reach.csv`` gives the distance from the logic cells outside
  the SRAM channels to the nearest spare (worst 24.11 um against 25 um, over
  68,840 cells), the spares by kind near the pool's control registers against
  what they must hold (each kind exceeds its need), and the spares by kind
  within reach of each unit.

In the netlist the spares are ordinary cells named ``spareN_KIND_INDEX``.
Every input of a spare gate is driven by a ``TIEHIx1`` or ``TIELOx1`` of its
cluster, and every output of a spare gate is unconnected. A chip-level lint or
netlist check will report these open outputs and tied inputs, and they are
intended. Each spare flip-flop (``SDFHx1``) has its data input tied low and
its scan pins on a ``clk`` chain, so the chain lengths under `Scan`_ include
it. The flip-flops of the 15 control clusters are clocked from ungated leaves
of the ``clk`` tree (``ungated`` in the ``clock_gate`` column of
``runs/spare_cells.csv``), and those of the 29 grid and 2 coverage clusters
from a leaf behind the clock gate of the nearest gated register. In a capture
cycle an ungated spare flip-flop takes 0. A gated one takes 0 when its clock
gate is open, and otherwise it keeps its value.

In record run r13 the spare cells drew 0.0376 mW in all on the throughput
workload at TT at 1.485 GHz and 0.0401 mW at 1.6 GHz, 0.0010 mW of it
leakage, and this is included in the standard cells' power under `Power`_.
The 46 spare flip-flops drew 0.0368 and 0.0392 mW, nearly all of it clock
power. The 15 on ungated leaves draw it in every cycle (0.0283 and
0.0305 mW), and each of the other 31 only while the unit clock gate in front
of it is enabled. The gates and ties drew 0.0009 mW, all of it leakage.
``runs/power_groups.csv`` and ``runs/power_groups_1600.csv`` give the spares'
own power in rows of their own, apart from the units.

A metal-only change on this layout is made with these spares and leaves
every cell in its place. The LEF abstract, pins, supply straps and outline
stay as they are, and only wires and vias on the signal layers change.

Release 1.4 used 12 of release 1.3's spares for ECO 2: the flip-flop, both
inverters and the repeater of cluster ``spare12`` and an inverter of
``spare13`` on the way from the register block to the pool, eight gates of
``spare42`` at the APB bridge and register block (OR2, NOR2, one inverter,
AO22, one AND2, one NAND2, OA21) and a NAND2 of ``spare35`` at the pool. They
are listed with what each implements in ``runs/release_1_4.rst``. The
flip-flop ``spare12_flop_0`` held WEIGHTED_ONLY. Its clock pin left its
processing element's clock gate for the ungated leaf ``clknet_leaf_89_clk``,
and it stayed on scan chain 7 at position 713. ``runs/eco2/spares_left.csv``
gives the 862 spare gates and flip-flops left (the 92 tie cells apart) by
kind, in all and within reach of each unit. ``spare42`` kept 11 of its 19: an
INVx2, the four BUFx2, a NAND2, a NOR2, two AND2, the AO21, the XNOR2 and the
flip-flop. The pool's nine clusters lost one NAND2 between them. From release
1.5 WEIGHTED_ONLY is in the RTL, and no spare of this layout is in use.

Hand-off views
==============

``make views`` builds the views from the final database into
``build/oatmeal_vqa/views/`` after ``make final``, and checks each of them. It
rebuilds the folder from empty, so a failed run leaves no mixture of old and
new views. Logs are in ``build/oatmeal_vqa/logs/views*.log``, and those of the
check's timer sessions in ``build/oatmeal_vqa/views_ports/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Check in ``make views``
     - Not checked
   * - ``oatmeal_vqa.lef``
     - abstract: pins on their layers, ``VDD`` and ``VSS`` on M9,
       obstructions on M1 to M9 and the base layers over the L-shaped outline,
       with each pin cut out at its layer's spacing
     - ``SIZE`` equals the outline's bounding box. Every port is a pin with
       the database's direction, use and layers, and there is no other pin.
       No obstruction lies outside the outline, and on each of M1 to M9
       obstructions and pins cover at least 95% of it.
     - Access to each pin by a chip-level router, and the cuts' spacing
       against a chip router's rules.
   * - ``oatmeal_vqa_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the ``func`` mode for both speed grades, one cell
       ``oatmeal_vqa`` in libraries ``oatmeal_vqa_SS``, ``_TT`` and ``_FF``
     - Each loads in OpenSTA. Every signal port is a pin with the database's
       direction, there is no other pin, and ``VDD`` and ``VSS`` are supply
       pins. The clock insertion falls from SS to TT to FF.
     - Arc values against flat timing of a chip with the netlist and SPEF;
       the ``shift`` mode, which has no model.
   * - ``oatmeal_vqa.v``
     - final netlist, without supply connections, with filler, decap and tap
       cells
     - It links in OpenSTA on the typical cells, with only physical cells
       left without a timing view, and has every signal port with its
       direction. The project's equivalence step proves the same netlist
       equal to the RTL.
     - Simulation at the chip.
   * - ``oatmeal_vqa_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed block, extracted with the platform's rules
     - Each reads on the netlist without a warning, and every driver with a
       load is annotated.
     - Agreement with sign-off's own extraction, which uses its own via
       resistances.
   * - ``oatmeal_vqa.func_1600.SS.sdc``, ``.func_1600.TT.sdc``,
       ``.func_1600.FF.sdc`` (1.6 GHz), ``oatmeal_vqa.func.SS.sdc``,
       ``.func.TT.sdc``, ``.func.FF.sdc`` (1.485 GHz),
       ``oatmeal_vqa.shift.SS.sdc``, ``.shift.TT.sdc``, ``.shift.FF.sdc``
     - the block's constraints of each grade and mode for one corner,
       standing alone, with every port delay written as a number for that
       corner
     - Each of the nine files exists, and its first line names the block's
       constraints of its grade and mode and its corner. No line sources a
       file, reads an environment variable or names a reference pin, and
       every port delay is a plain number. Each file reads without a warning
       in a timer session of its own with its corner's cell libraries, the
       netlist and the corner's SPEF. There it gives the same worst setup and
       hold slack at each of the 320 signal ports as the block's own
       constraints of its grade and mode read in the same way, within
       0.1 ps.
     - Use at the chip with the timing models, and agreement with the port
       slacks on sign-off's own parasitics.
   * - ``oatmeal_vqa.gds``
     - merged layout
     - The only top cell is ``oatmeal_vqa``, the layout lies within the
       outline's bounding box, and no shape lies in the notch. Sign-off's
       DRC and LVS ran on the same GDS.
     - A merge with real SRAM layouts, which the kit does not have.

Each check was seen to fail on a damaged copy of its view, and the
constraint checks also on a 1.6 GHz file replaced by the 1.485 GHz one and on
a missing file. In the views of release run r14 every check passed, and the
port check compared 3,666 finite port slacks in each grade and mode at every
corner, with a largest difference of 0.0010 ps.

Each timing model comes from a session with only its own corner's cell
libraries and parasitics loaded. It is written from the 1.6 GHz ``func``
constraints without the port driving cell, which the model would otherwise
count into every arc, and the chip applies its own drivers. The same model
serves the 1.485 GHz grade (section `Speed grades`_). The ``shift`` mode has
no model. ``scan_mode`` and ``scan_en`` are held at 0 in the models, so the
scan ports carry no arcs, and shift timing at the chip needs the netlist, the
SPEF and the ``shift`` constraints. The model writer leaves out exceptions given
with ``-to`` or ``-through``, which here are the bounds on the APB bridge
crossing, so a model may be tighter than the block's own sign-off there.

The block's own constraints count every port budget from the mean clock
arrival at the block's registers. They source the sign-off command's arrival procedures,
which give each port delay the clock pin of the register nearest that mean as
its reference pin, and the timer then adds that pin's clock arrival to the
delay. The constraints in the views hold the same timing without those procedures.
Each file is written for one corner in a session with only that corner's cell
libraries and parasitics, in which the block's constraints are read as
sign-off reads them. The reference pin is then replaced by its arrival, which
the timer takes late for a ``-max`` delay and early for a ``-min`` delay, at
inputs and outputs alike:

.. list-table::
   :header-rows: 1

   * - Delay
     - Written as
   * - input, ``-max``
     - budget + late arrival of the reference pin
   * - input, ``-min``
     - budget + early arrival of the reference pin
   * - output, ``-max``
     - budget - late arrival of the reference pin
   * - output, ``-min``
     - budget - early arrival of the reference pin

Every delay then counts from the clock's edge at its port. A comment above the
delays names the reference register of each clock and its two arrivals at that
corner. ``set_propagated_clock [all_clocks]`` takes the place of the procedures,
which propagate the clocks once the tree is built, and every other line of the
block's constraints is kept. The files therefore apply to the routed block
only.

The router's own timer runs the procedures differently and takes another
reference register, and a timer without the layout database counts the SRAM
clock pins into the mean. Both the files and their check therefore come from
OpenROAD sessions of the kind that sign-off runs. The arrivals rest on the
parasitics in the views, while sign-off extracts the layout afresh, so the
port slacks that sign-off reports can differ slightly from those of these
files.

The SRAM macros stand in the GDS as empty cells under their LEF names
(``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_128x64``), because the
kit gives them as abstracts only. The chip's GDS merge must supply them.

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. Sign-off extracts the layout afresh with its own via resistances,
so its parasitics can differ slightly from these.

Known limitations
=================

* The SRAM macros have a typical-only timing view. Every model uses it at
  every corner, with the 10% derate that the constraints give the macros, so
  paths through the SRAMs are estimates in all three models and in sign-off.
* SRAM power is counted for each of the 15 macros on top of its Liberty
  power, as 3 mW at 1.485 GHz and 3.24 mW at 1.6 GHz. The power and IR drop
  figures above are estimates for that reason, and activity comes from a
  simulation without cell delays, so glitch power is left out.
* The LEF abstract gives the bounding rectangle as ``SIZE``, so a placer that
  tests overlap by bounding box sees the frame writer in the notch as an
  overlap.
* The abstract has not been used by a chip-level router, so access to the
  notch pins through their obstruction cuts is untried.
* No chip-level timing with these models, or flat with the netlist and SPEF,
  has been run. The timing models cover ``func`` only.
* The array has 8 columns. The synthesized size (68,932 cells) is below
  the specification's estimate of about 80,000, because 9 or 10 columns would
  never hold a pixel under tiles that never cross a row.
* The equivalence of the routed netlist with the RTL assumes a reset of at
  least 16 cycles of both clocks, within the interface's 100 ns, because a
  register clone may power up unlike its origin.
* The hand-off holds no test patterns, and the scan chains have been shifted
  in simulation only.
