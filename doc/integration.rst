==============================
oatmeal-VQA integration notes
==============================

``oatmeal_vqa`` is delivered as one flat ASAP7 hard macro with its own clock
trees, power grid and scan chains. Each decode pipe of the transcoder carries
one instance. These notes give what the chip needs to place, supply, connect
and time the macro. Port behaviour is specified in *oatmeal-VQA interface*,
and the units, clocks and modes in *oatmeal-VQA specification*.

Figures come from two runs on one layout, named where they are used. The final
sign-off run is the whole run of the sign-off command on the layout built from
a clean checkout of commit ``7559abb``, which gave SIGNOFF PASS. The views run
is ``make views`` on that same layout.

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
     - 7.97 mV (1.14%)
     - 38%
     - weight memory bank 2
   * - ``VSS``
     - 7.74 mV (1.11%)
     - 37%
     - the result ring macro

These are results of the final sign-off run at the typical corner (0.70 V),
with 68.1 mW of total power on the throughput workload, and they rest on the
SRAM estimate given under `Estimates and open items`_. A chip that feeds the straps
more coarsely than assumed here must analyse the block's drop again with its
own source points.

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
     - 294 to 432
     - 193 to 206
   * - TT
     - 216 to 310
     - 137 to 147
   * - FF
     - 169 to 240
     - 105 to 113

These come from ``make views`` on the layout of the final sign-off run, whose
views passed every check, with the largest ``clk`` insertion at 432, 310 and
240 ps at SS, TT and FF. The chip's clock tree must balance its own sinks
against these figures.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may be asserted asynchronously in any cycle, and are synchronized
inside the block. The reset rules are given in *oatmeal-VQA interface*,
section Resets. In short, each reset must be held low for at least 100 ns with
both clocks running, and after ``rst_n`` rises the patch stream accepts beats
within 8 ``clk`` cycles and APB transfers reach the registers within 8 ``pclk``
cycles. A scan shift must be followed by a core reset before functional use.

In ``func`` each reset port is timed only to its synchronizer, within one
period of its own clock, and has no hold requirement.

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
and ``scan_en`` at 1. Each clock shifts its own chains, and no chain mixes
them. ``scan_out`` is gated by ``scan_mode`` and is 0 in ``func``. There is no
at-speed capture mode. Chain lengths, as the design check counts them on the
final database:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 14
     - ``clk``
     - 1,155 each (17,325 in all)
   * - 15
     - ``pclk``
     - 93

The 59 cloned copies of the array's wave and drain-select registers are scan
flip-flops on the chains like any other. The clone step appends each to the
shortest ``clk`` chain of the moment, which keeps the chains equal. The
hand-off holds no test patterns.

Hand-off views
==============

``make views`` builds the views from the final database into
``build/oatmeal_vqa/views/`` after ``make final``, and checks each of them. It
rebuilds the folder from empty, so a failed run leaves no mixture of old and
new views. Logs are in ``build/oatmeal_vqa/logs/views*.log``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Check in ``make views``
   * - ``oatmeal_vqa.lef``
     - abstract: pins on their layers, ``VDD`` and ``VSS`` on M9,
       obstructions on M1 to M9 and the base layers over the L-shaped outline,
       with each pin cut out at its layer's spacing
     - ``SIZE`` equals the outline's bounding box. Every port is a pin with
       the database's direction, use and layers, and there is no other pin.
       No obstruction lies outside the outline, and on each of M1 to M9
       obstructions and pins cover at least 95% of it.
   * - ``oatmeal_vqa_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the ``func`` mode, one cell ``oatmeal_vqa`` in
       libraries ``oatmeal_vqa_SS``, ``_TT`` and ``_FF``
     - Each loads in OpenSTA. Every signal port is a pin with the database's
       direction, there is no other pin, and ``VDD`` and ``VSS`` are supply
       pins. The clock insertion falls from SS to TT to FF.
   * - ``oatmeal_vqa.v``
     - final netlist, without supply connections, with filler, decap and tap
       cells
     - It links in OpenSTA on the typical cells, with only physical cells
       left without a timing view, and has every signal port with its
       direction.
   * - ``oatmeal_vqa_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed block, extracted with the platform's rules
     - Each reads on the netlist without a warning, and every driver with a
       load is annotated.
   * - ``oatmeal_vqa.func.sdc``, ``oatmeal_vqa.shift.sdc``
     - the block's constraints of both modes, as signed off
     - Each reads on the netlist without a warning or an error.
   * - ``oatmeal_vqa.gds``
     - merged layout
     - The only top cell is ``oatmeal_vqa``, the layout lies within the
       outline's bounding box, and no shape lies in the notch.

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

The constraints source the sign-off command's helper that places port delays
at the mean clock arrival. A tool without that helper needs the ``source``
line removed and the two calls of ``at_mean_arrival`` replaced by plain
``-clock`` options, which count from the clock port instead.

The SRAM macros stand in the GDS as empty cells under their LEF names
(``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_128x64``), because the
kit gives them as abstracts only. The chip's GDS merge must supply them.

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. Sign-off extracts the layout afresh with its own via resistances,
so its parasitics can differ slightly from these.

Estimates and open items
========================

* The SRAM macros have a typical-only timing view. Every model uses it at
  every corner, with the 10% derate that the constraints give the macros, so
  paths through the SRAMs are estimates in all three models.
* SRAM power is counted as 3 mW for each of the 15 macros on top of its
  Liberty power. The power and IR drop figures above are estimates for that
  reason, and activity comes from a simulation without cell delays, so glitch
  power is left out.
* The abstract has not been used by a chip-level router, so access to the
  notch pins through their obstruction cuts is untried.
* No chip-level timing with these models, or flat with the netlist and SPEF,
  has been run.
