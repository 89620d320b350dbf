==============================
oatmeal-VQA integration notes
==============================

``oatmeal_vqa`` is delivered as one flat ASAP7 hard macro with its own clock
trees, power grid and scan chains. Each decode pipe of the transcoder carries
one instance. These notes give what the chip needs to place, supply, connect
and time the macro. Port behaviour is specified in *oatmeal-VQA interface*,
and the units, clocks and modes in *oatmeal-VQA specification*.

Figures come from run r3, the whole sign-off of the release 1.1 layout with
its record written (``make final``, then ``make signoff
SIGNOFF_FLAGS=--record``, which also runs the project's own checks), and from
``make views`` on the same layout. The final sign-off run below is r3, and
the views run is that ``make views``. The release run on a clean checkout of
the release commit is recorded in ``runs/release_1_1.rst``. To rebuild the
views, run ``make final`` and then ``make views`` in a checkout of the same
commit.

Release 1.2 is release 1.1 with functional ECO 1, which changes the score of
a window whose saliency weights sum to zero (*oatmeal-VQA specification*,
section Output pool). The ECO adds 86 cells to the pool on the routed release
1.1 layout and moves, removes and resizes none. Ports, pins and their order,
outline, supply grid above M7 and the clock tree, one new sink aside, are
unchanged, as sign-off's ``frozen`` check confirms against the release 1.1
layout. The release 1.2 views come from the ECO layout: run ``make final``,
``make eco`` and then ``make eco-views``, which writes them to
``build/eco1/views/`` and checks them as ``make views`` does. The figures in
these notes are release 1.1's. Outline, pins, supply and port timing hold for
both releases, and release 1.2's cells and power differ by the ECO's cells
(``runs/eco1/cells_added.csv``, ``runs/release_1_2.rst``). On the ECO layout the views check
compared 1,986 port slacks with the project's constraints (largest difference
0.001 ps), and the largest ``clk`` insertion is 424, 299 and 228 ps at SS,
TT and FF, as in release 1.1.

Outline
=======

The die is a rectangle of 246.24 by 209.52 um with its northeast quarter
removed for the decoder's frame writer. The notch spans x from 125.28 to
246.24 um and y from 106.92 to 209.52 um, so the L-shaped outline covers
39,181.7 um2 (views run). Coordinates here are in the macro's own frame, with
the origin at the southwest corner and orientation N.

The notch is empty on every layer. The GDS check of the views run found no
shape in it, and the LEF abstract leaves it free of obstructions. The LEF's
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

The exact position of each pin is in the LEF abstract.

Supply
======

``VDD`` and ``VSS`` are the only supply pins. Both are vertical M9 straps 2.0 um
wide, each net repeating every 6.0 um, with ``VSS`` straps starting at
x = 2.16 um and ``VDD`` straps at x = 5.16 um (left edges). They run from
y = 2.15 um to 207.37 um in the west leg and to 105.92 um in the east leg,
41 straps of ``VSS`` and 40 of ``VDD``. The chip connects its bumps or its own
grid to these straps from above M9. The abstract leaves the layers above M9
open over the block for that purpose.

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
     - Static drop
     - Share of the 3%
     - Worst point
   * - ``VDD``
     - 7.92 mV (1.13%)
     - 38%
     - weight memory bank 2
   * - ``VSS``
     - 7.52 mV (1.07%)
     - 36%
     - the result ring macro

These are results of the final sign-off run at the typical corner (0.70 V),
and they rest on the SRAM estimate given under `Known limitations`_. A chip
that feeds the straps more coarsely than assumed here must analyse the block's
drop again with its own source points.

Power
-----

Power is that of the final netlist with its extracted parasitics on the
testbench's throughput workload (the ``workload`` run, 94.9 us), at the
typical corner and the signed-off period, from the final sign-off run:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - 15 SRAM macros, 3 mW each added to their Liberty power
     - 50.1
   * - clock tree and clock gates
     - 5.3
   * - registers
     - 7.7
   * - combinational logic
     - 4.0
   * - total
     - 67.1

The standard cells alone draw 17.0 mW, about 1.37 W per mm2 of their own
area. ``scripts/power_groups.tcl`` sums sign-off's power of each cell by unit
and by kind into ``runs/power_groups.csv``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - array (``u_array``)
     - 32,928
     - 10.64
   * - top level, mostly the clock trunk
     - 832
     - 1.87
   * - activation feeder (``u_act_feed``)
     - 5,941
     - 1.24
   * - requantizer (``u_requant``)
     - 18,312
     - 0.73
   * - the other nine units
     - 16,743
     - 2.51

A cell added by the flow counts in the unit whose cells it drives. The clock
network (923 ``clk`` and 28 ``pclk`` buffers, 308 clock gates) draws 5.33 mW
of these 17.0 mW, and the 3,584 hold buffers draw 0.07 mW.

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
     - 1.485 GHz (0.6734 ns)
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
delays. At zero slew on the clock port they are, in the views run:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``pclk`` insertion (ps)
   * - SS
     - 313 to 424
     - 223 to 237
   * - TT
     - 223 to 299
     - 157 to 168
   * - FF
     - 171 to 228
     - 119 to 129

These come from the views run, whose views passed every check, with the
largest ``clk`` insertion at 424, 299 and 228 ps at SS, TT and FF. The chip's clock tree must balance its own sinks
against these figures.

Clock tree
----------

The ``clk`` tree is built of 923 buffers (353 ``BUFx12f``, 536 ``BUFx8`` and
34 ``BUFx4``, all RVT, no inverters) on M4 to M7, with M5 preferred. Each
leaf cluster is driven by a ``BUFx8``. The tree drives 292 clock gates and
840 ungated registers, and the gates drive the other 15,978 registers and,
one gate each, the 15 SRAM clock pins. Every register sits 6 to 8 buffers
below the port. The SRAM clock pins are held off the tree while it is built
and are then joined to their gates, so the tree balances each SRAM's clock
gate with the registers and the gate's own delay falls on the SRAM. The
``pclk`` tree has 28 buffers and 5 or 6 levels to its 93 registers.

Insertion from the clock port at each kind of sink, from
``runs/clock_tree.csv`` (written by ``scripts/clock_tree.tcl`` on the final
database with the final sign-off run's parasitics, late arrivals with the 5%
derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, ungated registers
     - 840
     - 378.0 / 385.2 / 393.0
     - 205.5 / 211.6 / 216.1
   * - ``clk``, clock-gate clock pins
     - 292
     - 199.3 / 292.5 / 348.1
     - 112.2 / 162.7 / 195.3
   * - ``clk``, registers behind clock gates
     - 15,978
     - 369.9 / 381.5 / 396.6
     - 196.9 / 208.1 / 221.0
   * - ``clk``, SRAM clock gates
     - 15
     - 366.3 / 380.9 / 393.3
     - 204.2 / 210.8 / 214.9
   * - ``clk``, SRAM clock pins
     - 15
     - 437.2 / 454.8 / 467.2
     - 237.7 / 245.9 / 250.1
   * - ``pclk``, all registers
     - 93
     - 260.3 / 267.2 / 269.3
     - 137.4 / 143.0 / 144.6

The registers of ``clk`` lie within 27 ps of each other at SS. The SRAM clock
pins arrive about 70 ps after the registers. That gives the paths into the
SRAMs as much more setup time and takes it from the read data, and the hold
repair at the SRAM inputs adds delay to make up for it.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may be asserted asynchronously in any cycle, and are synchronized
inside the block. The reset rules are given in *oatmeal-VQA interface*,
section Resets. In short, each reset must be held low for at least 100 ns with
both clocks running, and after ``rst_n`` rises the patch stream accepts beats
within 8 ``clk`` cycles and APB transfers reach the registers within 8 ``pclk``
cycles. A scan shift must be followed by a core reset before functional use.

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
period of its own clock, and has no hold requirement. Each synchronizer's
``scan_mode`` bypass is a kept and-or cell, so that with ``scan_mode`` at 0
the port reaches only the synchronizer's first stage, which the sign-off
crossing check verifies as a reset crossing.

Port timing
===========

The specification's port budgets are the delays outside the block. They count
from the mean clock arrival at the block's own registers, and the constraints
of both modes set them that way. The timing models carry no budgets. They give
setup and hold arcs at the ``clk`` and ``pclk`` pins, with the block's clock
insertion included, against which the chip times its own paths. Every port is
budgeted for a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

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

Each clock shifts its own chains, and no chain mixes
them. ``scan_out`` is gated by ``scan_mode`` and is 0 in ``func``. There is no
at-speed capture mode. Chain lengths, as the design check counts them on the
final database:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 2, 7 and 12
     - ``clk``
     - 1,122 each
   * - the other twelve of 0 to 14
     - ``clk``
     - 1,121 each (16,818 in all on ``clk``)
   * - 15
     - ``pclk``
     - 93

The chains are stitched again once the clock tree is built, leaf by leaf
along the tree, so that neighbours on a chain share a clock buffer. The 54
cloned copies of the array's wave and drain-select registers are scan
flip-flops on the chains like any other. The hand-off holds no test patterns.

Cells
=====

Synthesis gives 66,789 cells, the 15 SRAMs included, and the final database
holds 74,771 without filler, decap and tap cells (74,756 standard cells).
``scripts/cell_origin.tcl`` compares the netlist with the database of each
flow stage and writes ``runs/cells_added.csv``, from which the table is taken,
and the figures of the final layout in ``runs/cell_figures.csv``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Added
     - Removed
     - Stages
   * - scan flip-flop swap (16,857 flip-flops, none added)
     - 0
     - 0
     - floorplan
   * - register clones (54 flip-flops, 33 inverters)
     - 87
     - 0
     - clone step
   * - clock tree
     - 951
     - 0
     - clock tree
   * - hold repair in ``func``
     - 3,147
     - 0
     - clock tree (1,093), global route (1,960), others (94)
   * - hold repair in ``shift``
     - 437
     - 0
     - shift hold (128), shift ECO (309)
   * - slew and load repair
     - 4,175
     - 1,246
     - global placement (3,931), repair, clone step
   * - port buffers
     - 227
     - 4
     - global placement
   * - setup repair
     - 1,630
     - 177
     - repair, clone step, clock tree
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
     - 1,263
     -

The threshold stage changes no cell count: it gave 11,982 cells a higher
threshold voltage. Of the hold buffers, 319 drive only scan inputs, because
the chains are stitched along the clock tree once it is built. The flow
frees the delay cells only inside hold repair, so no other repair places one
(``delay_cells_placed_by_other_repair`` is 0). Hold repair also resized 50
port buffers and rebuffers into delay cells where that mended a hold miss.

Two flip-flops keep a constant data input, and synthesis keeps both because
every RTL register is kept for the register-by-register comparison:

* ``u_array.drain_column_q[3]``, bit 3 of the drain column number, which is
  0 at 8 columns and is needed at 9 and 10 columns.
* ``u_sequencer.weight_count[1]``, bit 1 of a layer's weight word count. The
  count is either eight times the words of a layer or a kernel area of 1, 4,
  9 or 16, and none of these has bit 1 set.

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
     - timing models of the ``func`` mode, one cell ``oatmeal_vqa`` in
       libraries ``oatmeal_vqa_SS``, ``_TT`` and ``_FF``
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
   * - ``oatmeal_vqa.func.SS.sdc``, ``.func.TT.sdc``, ``.func.FF.sdc``,
       ``oatmeal_vqa.shift.SS.sdc``, ``.shift.TT.sdc``, ``.shift.FF.sdc``
     - the block's constraints of each mode for one corner, standing alone,
       with every port delay written as a number for that corner
     - No line sources a file, reads an environment variable or names a
       reference pin, and every port delay is a plain number. Each file
       reads without a warning in a timer session of its own with its
       corner's cell libraries, the netlist and the corner's SPEF. There it
       gives the same worst setup and hold slack at each of the 320 signal
       ports as the block's own constraints read in the same way, within
       0.1 ps.
     - Use at the chip with the timing models, and agreement with the port
       slacks on sign-off's own parasitics.
   * - ``oatmeal_vqa.gds``
     - merged layout
     - The only top cell is ``oatmeal_vqa``, the layout lies within the
       outline's bounding box, and no shape lies in the notch. Sign-off's
       DRC and LVS ran on the same GDS.
     - A merge with real SRAM layouts, which the kit does not have.

Each check was seen to fail on a damaged copy of its view, and in the views
run every check passed.

Each timing model comes from a session with only its own corner's cell
libraries and parasitics loaded. It is written from the ``func`` constraints
without the port driving cell, which the model would otherwise count into
every arc, and the chip applies its own drivers. The ``shift`` mode has no
model. ``scan_mode`` and ``scan_en`` are held at 0 in the models, so the scan
ports carry no arcs, and shift timing at the chip needs the netlist, the SPEF
and the ``shift`` constraints. The model writer leaves out exceptions given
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
* SRAM power is counted as 3 mW for each of the 15 macros on top of its
  Liberty power. The power and IR drop figures above are estimates for that
  reason, and activity comes from a simulation without cell delays, so glitch
  power is left out.
* The LEF abstract gives the bounding rectangle as ``SIZE``, so a placer that
  tests overlap by bounding box sees the frame writer in the notch as an
  overlap.
* The abstract has not been used by a chip-level router, so access to the
  notch pins through their obstruction cuts is untried.
* No chip-level timing with these models, or flat with the netlist and SPEF,
  has been run. The timing models cover ``func`` only.
* The array has 8 columns. The synthesized size (66,789 cells) is below
  the specification's estimate of about 80,000, because 9 or 10 columns would
  never hold a pixel under tiles that never cross a row.
* The equivalence of the routed netlist with the RTL assumes a reset of at
  least 16 cycles of both clocks, within the interface's 100 ns, because a
  register clone may power up unlike its origin.
* The hand-off holds no test patterns, and the scan chains have been shifted
  in simulation only.
