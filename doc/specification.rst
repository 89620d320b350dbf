=========================
oatmeal-VQA specification
=========================

oatmeal-VQA scores sampled 32x32 luma patches of decoded frames with a quantized
convolutional network and sends one saliency-weighted window score per frame to
rate control. The network runs on an output-stationary systolic array of eight
rows and ``COLUMNS`` columns of INT8 x INT8 multiply-accumulates. The block is one
flat ASAP7 macro, ``oatmeal_vqa``, with an APB clock of 200 MHz. It is sold in
two speed grades from one layout, with the core clock at 1.485 GHz (period
0.6734 ns) or at 1.6 GHz (period 0.625 ns). Both grades run the same cycles
and differ only in the core clock's period.

Behaviour at the ports and registers is given in the interface description
(*oatmeal-VQA interface*). This document gives the function of each unit, the
memory layouts, the arithmetic, the schedule and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - Patch intake
     - ``u_intake``
     - AXI4-Stream slave with a two-entry skid buffer, packet parser, eight-patch
       queue in two 256x128 macros
   * - Layer sequencer
     - ``u_sequencer``
     - walks the layer descriptors, tiles each layer, schedules reads, waves and
       writes
   * - Activation feeder
     - ``u_act_feed``
     - reads activation words, or patch rows for a layer that reads the queue,
       and presents one byte per column and cycle
   * - Weight feeder
     - ``u_weight_feed``
     - reads one weight word per cycle and presents one byte per row and cycle;
       reads each tile's bias, scale and shift words
   * - PE array
     - ``u_array``
     - 8 x ``COLUMNS`` processing elements with edge skew registers, the column
       wave and the row drain trees
   * - Requantizer
     - ``u_requant``
     - eight lanes: scale, round half up, shift, ReLU, saturate, pack
   * - Activation memory
     - ``u_act_mem``
     - two sides of four 256x64 macros
   * - Weight memory
     - ``u_weight_mem``
     - four 256x64 macros, interleaved by address
   * - Output pool
     - ``u_pool``
     - 128-entry result ring in a 128x64 macro, window mean, score FIFO, score
       stream master
   * - APB bridge
     - ``u_apb``
     - APB3 completer in the ``pclk`` domain and a four-phase handshake into the
       core domain
   * - Registers
     - ``u_regs``
     - control, status, counters, descriptors, window length, weight window

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
module: ``oatmeal_sram``, ``oatmeal_clock_gate``, ``oatmeal_sync`` and
``oatmeal_reset_sync``.

Reference network
=================

The reference network is part of this specification. The reference model
generates its weights, biases, scales and shifts from seed 20261225.

.. list-table::
   :header-rows: 1

   * - Layer
     - Operation
     - Input
     - Output
     - K
     - Weight words
   * - 1
     - conv 4x4, stride 4, ReLU, reads the queue
     - 32x32x1
     - 8x8x16
     - 16
     - 32
   * - 2
     - conv 3x3, stride 1, pad 1, ReLU
     - 8x8x16
     - 8x8x24
     - 144
     - 432
   * - 3
     - conv 3x3, stride 2, pad 1, ReLU
     - 8x8x24
     - 4x4x8
     - 216
     - 216
   * - 4
     - conv 4x4, valid (fully connected), to the pool
     - 4x4x8
     - 1x1x2 (padded to 8)
     - 128
     - 128

Weights take 808 words and the seven channel groups' parameter blocks take 56,
so 864 of the 1,024 weight words are used. The reference network's layers have
WEIGHT_BASE 0, 32, 464 and 680 and PARAM_BASE 808, 824, 848 and 856. The seed
also draws 48 calibration patches, from which the model sets the biases,
scales and shifts, so the generation procedure in the model is part of the
network's definition.

Luma is unsigned. A layer that reads the queue inverts bit 7 of every pixel,
so the array sees ``luma - 128`` as a signed byte. The reference network's
layer-1 biases include ``128 x`` the sum of the channel's weights, so the
network computes on unsigned luma.

Arithmetic
==========

Each processing element computes ``acc = bias + sum(a[k] * w[k])`` over the
tile's reduction elements, with ``a`` and ``w`` signed bytes. The accumulator is
32 bits and wraps modulo 2^32.

Requantization of channel ``ch`` with unsigned 16-bit ``scale`` and ``shift``
from 0 to 48 (a stored shift above 48 acts as 48):

1. ``p = acc * scale``, a signed 49-bit product.
2. ``r = (p + ((1 << shift) >> 1)) >>> shift``, in 49 bits, so rounding is half
   up (towards positive infinity on a tie) and no case overflows.
3. With ReLU, ``r = max(r, 0)``.
4. Saturate ``r`` to -128..127.

Only bits ``[5:0]`` of a stored shift are used, and 48 to 63 act as 48.

A layer marked ``TO_POOL`` saturates channel 0 to -32768..32767 (the patch score,
signed Q8.8) and channel 1 to 0..255 (the saliency weight) instead, and sends
both to the pool. ReLU, where set, applies to both before saturation. Its
other channels are discarded.

Memory layouts
==============

Patch queue
-----------

Slot ``s`` (0 to 7) holds one patch. Image row ``y`` (0 to 31) lies at address
``{s[2:0], y[4:0]}`` in both queue macros: ``u_queue_0`` holds pixels 0 to 15 of
the row and ``u_queue_1`` pixels 16 to 31. Pixel ``i`` of a half is bits
``[8i+7:8i]`` of the word. Each slot's header (frame, index, last-in-frame flag)
is kept in registers.

Weight memory
-------------

Word address ``w`` (0 to 1023) lies in bank ``w[1:0]`` at row ``w[9:2]``.

A weight word holds the weights of one reduction element for the eight channels
of one output group: byte ``r`` (bits ``[8r+7:8r]``) is the signed weight of
output channel ``8 x og + r``. The word of output group ``og`` and element ``k``
is at ``WEIGHT_BASE + og x K + k``, modulo 1024.

Each output group has a parameter block of eight words at
``PARAM_BASE + 8 x og``, modulo 1024:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 3
     - signed 32-bit biases, channel ``2j`` in bits ``[31:0]`` and ``2j+1`` in
       bits ``[63:32]`` of word ``j``
   * - 4, 5
     - unsigned 16-bit scales, channel ``4(j-4)+i`` in bits ``[16i+15:16i]``
   * - 6
     - shifts, channel ``r`` in bits ``[8r+5:8r]``
   * - 7
     - unused

Activation memory
-----------------

Each side holds 1,024 words in four macros. Word address
``a = {g[3:0], y[2:0], x[2:0]}`` holds the eight channels ``8g`` to ``8g+7`` of
pixel ``(y, x)``, channel ``8g+r`` in byte ``r``. The word lies in macro ``a[1:0]``
of the side, at row ``a[9:2]``. Layer ``n`` (counted from 1) writes side A when
``n`` is odd and side B when it is even, and a layer that reads activations
reads the side that layer ``n-1`` wrote.

Result ring
-----------

Entry bits: ``[31:0]`` frame number, ``[39:32]`` patch index, ``[55:40]`` score
(signed Q8.8), ``[63:56]`` saliency weight.

Layer descriptors
=================

Up to eight descriptors are programmed over APB. Each has four words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 3:0
     - KERNEL
     - kernel width and height, 1 to 4
   * - 0
     - 7:4
     - STRIDE
     - 1 to 4
   * - 0
     - 8
     - PAD
     - one pixel of zeros on every side
   * - 0
     - 9
     - RELU
     - apply ReLU in requantization
   * - 0
     - 10
     - FROM_QUEUE
     - the input is the 32x32 patch of the queue, one channel
   * - 0
     - 11
     - TO_POOL
     - output pixel (0, 0), channels 0 and 1, goes to the pool
   * - 1
     - 5:0, 13:8
     - IN_WIDTH, IN_HEIGHT
     - input size, at most 8; 32 with FROM_QUEUE
   * - 1
     - 21:16, 29:24
     - OUT_WIDTH, OUT_HEIGHT
     - output size, 1 to 8
   * - 2
     - 4:0
     - IN_GROUPS
     - input channels / 8, 1 to 16; ignored with FROM_QUEUE
   * - 2
     - 12:8
     - OUT_GROUPS
     - output channels / 8, 1 to 16
   * - 3
     - 9:0
     - WEIGHT_BASE
     - word address of the layer's first weight word
   * - 3
     - 25:16
     - PARAM_BASE
     - word address of the first parameter block

The reduction length is ``K = KERNEL^2 x 8 x IN_GROUPS``, or ``KERNEL^2`` with
FROM_QUEUE. Element ``k`` runs over ``(ky, kx, gi, ci)`` with ``ci`` fastest, then
``gi``, ``kx`` and ``ky``. For output pixel ``(oy, ox)`` it reads input pixel
``iy = oy x STRIDE + ky - PAD``, ``ix = ox x STRIDE + kx - PAD``, and zero where
that lies outside the input. Only the first layer reads the queue. Padding of a FROM_QUEUE layer gives the array
operand 0, which is luma 128. The last layer must be TO_POOL, and no other
layer may be. Each layer's input is the previous layer's output. A network
whose last layer is not TO_POOL (the reset descriptors among them), a
descriptor outside these ranges, or one with ``K < COLUMNS`` gives unspecified
results, which may be no result and no score word.

Schedule
========

A tile is one output group of up to ``COLUMNS`` consecutive output pixels of one
output row. Tiles never cross output rows. Every layer but a TO_POOL one runs
its output rows in order, the tiles of a row from left to right, and for each
pixel tile all output groups, so that a layer that reads the queue fills its four-row buffer
once for each output row.

Every patch begins with a flush: the array runs for ``8 + COLUMNS`` cycles with
zeros at both edges and then a wave that loads the first tile's biases and
drains nothing. After a reset or scan shift, no operand left in the array can
reach an accumulator, and a network loaded since the previous patch takes
effect from its first tile.

The array timing, with cycle ``S`` the cycle in which a tile's element 0 is at
the array ports (before the skew registers):

* Element ``k`` of the tile is at the ports in cycle ``S + k``, and zeros are
  there outside the tile.
* Column ``c`` sees element ``k`` in row ``r`` in cycle ``S + k + r + c + 1``.
* The wave input pulses in cycle ``S + K + 8``, together with the next tile's
  biases. The next tile's element 0 may be at the ports in that same cycle, so
  the tile period is at least ``K + 8``.
* Column ``c`` copies its accumulators into its drain registers, and loads its
  row's bias, at the clock edge that ends cycle ``S + K + 9 + c``.

Tile schedule
=============

The sequencer runs a patch as a chain of tiles at fixed cycle offsets. As in the
array timing above, ``S`` is the cycle in which a tile's element 0 is at the
array ports, ``K`` is its reduction length and ``W = S + K + 8`` is its wave. A
tile of fewer than five elements is scheduled as one of five elements, with its
elements and weights presented one cycle later, so a tile occupies
``max(K, 5) + 8`` cycles. The next tile starts in the wave cycle, or ``E``
cycles later where a layer must wait for the previous one.

Cycles of one tile
------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``Wp - 11`` to ``Wp - 5``
     - the tile's parameter words 0 to 6 are read, where ``Wp`` is the wave of
       the tile before
   * - ``Wp``
     - the tile before drains and the array loads this tile's biases
   * - ``L = S - 12``
     - the activation feeder takes the tile (``L = S - 13`` for a tile of fewer
       than five elements)
   * - ``S - 10 + 8j + c``
     - activation word ``j`` of column ``c`` is read, for every column below the
       tile's width whose input pixel lies inside the input; padding and other
       columns read nothing and give zeros
   * - ``L + 5 + r``
     - a tile that starts an output row of a layer that reads the queue reads
       image row ``oy x STRIDE + r - PAD`` for ``r`` below ``KERNEL``, where it
       lies inside the patch; the row enters the four-row buffer two cycles later
   * - ``L + 4`` to ``L + 10``
     - any other tile of such a layer rotates the buffer back into row order,
       and the first tile of a pixel tile shifts every row by
       ``COLUMNS x STRIDE`` pixels
   * - ``S - 3 + k``
     - weight word ``WEIGHT_BASE + og x K + k`` is read, for ``k`` below ``K``
   * - ``S - 1 + 8j``
     - activation word ``j`` enters each column's shift register at the end of
       the cycle, or for the queue kernel row ``j`` at the end of cycle
       ``S - 1 + j x KERNEL``
   * - ``S + k``
     - element ``k`` is at the array ports
   * - ``S + K - 3`` to ``S + K + 3``
     - the next tile's parameter words are read
   * - ``W``
     - wave, with ``wave_write_in`` 1, the tile's width and requantizer
       parameters, and the next tile's biases
   * - ``W + 7 + c``
     - column ``c``'s word is written, or for a ``TO_POOL`` layer the result
       reaches the pool in cycle ``W + 7``

The weight port therefore carries ``K`` weight reads, seven parameter reads and
at least one idle cycle per tile, and the activation port at most one read per
cycle. A ``TO_POOL`` layer runs a single tile of width 1: output pixel (0, 0)
of output group 0.

Layer interlock
---------------

The first tile of a layer that reads activations starts ``E = 17 + w`` cycles
after the wave ``Wp`` of the previous layer's last tile, whose width is ``w``.
That layer's last word is written in cycle ``Wp + 6 + w`` and the new layer's
first read comes in cycle ``S - 10 = Wp + 7 + w``. Reads and writes therefore
never meet on one side, and every word is written before it is read. All other
tiles have ``E = 0``.

Patch start and end
-------------------

``busy`` and the array enable rise in cycle ``F``, the cycle after ``run``,
``head_valid`` and ``pool_credit`` were seen together. The first tile's
parameters are read from cycle ``F + FLUSH + 2``, with ``FLUSH`` the larger of
5 and ``COLUMNS - 4``, and the preload wave comes in cycle ``F + FLUSH + 13``
with ``wave_write_in`` 0 and the first tile's biases, after at least
``8 + COLUMNS`` cycles of zeros. The first tile starts in the preload wave
cycle. ``head_release`` pulses in cycle ``S - 1`` of the tile that reads the last
output row of the layer that reads the queue, once its last queue read has
returned, or in cycle ``F`` when no layer reads the queue. ``busy`` and the array
enable fall 17 cycles after the last wave, after the last word is written and
the pool has taken the result.

Cycles per patch
----------------

With patches waiting and ``pool_credit`` held, a patch starts every

``N = sum over tiles of (max(K, 5) + 8) + sum over interlocked layers of (17 + w) + FLUSH + 31``

cycles. For the reference network:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Tiles
     - Tile cycles
     - Interlock cycles
     - ``FLUSH``
     - ``N``
     - Limit
   * - 3
     - 129
     - 14,024
     - 56
     - 5
     - 14,116
     - 21,845
   * - 8
     - 45
     - 5,064
     - 71
     - 5
     - 5,171
     - 8,192
   * - 10
     - 45
     - 5,064
     - 71
     - 6
     - 5,172
     - 6,553

On the testbench's throughput workload at eight columns a patch takes 5,177
cycles at either grade. The block therefore scores 286,846 patches per second
at 1.485 GHz and 309,059 at 1.6 GHz.

Drain path
==========

The drain latency is counted from the cycle whose closing edge copies a
column's accumulators into its drain registers (cycle 0) to the clock edge at
which that word is written into the activation macro.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - capture into the drain registers
   * - 1
     - drain select, row AND-OR tree, registered at the array's east edge
   * - 2
     - Booth recoding of the scale, partial products, first compression
   * - 3
     - compression to two rows, with the rounding half as one more row
   * - 4
     - 49-bit carry-propagate add
   * - 5
     - arithmetic shift
   * - 6
     - ReLU, saturation, packing, transport to the macro pins
   * - 7
     - write at the macro's clock edge that closes cycle 6

Every word is written at the sixth clock edge after its capture edge, which
the count above calls cycle 7, against the limit of 11. The sequencer's
counts assume exactly these seven cycles (section Layer interlock), so the
limit is no headroom. A register added to the drain would move a layer's last
write onto the cycle of the next layer's first read on the same side, and that
word would be lost. Logic may move between stages 1 to 6, and every stage
must close within its own cycle at either grade.
The drain select of column ``c`` is the register of ``wave[c] AND array_enable``
on the ungated clock, and the same bit is the word's valid flag through the
requantizer, which never stalls. A stall of the array therefore never repeats or
drops a word.

A layer's first activation read waits until the previous layer's last word has
been written, so that no macro sees a read and a write in one cycle and no word
is read before it is written.

Output pool
===========

The pool writes each patch result into the ring at its write pointer, which
advances modulo 128. When the result of a patch whose header has LAST_IN_FRAME
set has been written, the pool forms the window score of that patch's frame
``F``:

1. It reads the held entries from the newest to the oldest. An entry is in the
   window when ``(F - frame) mod 2^32 < W``, with ``W`` the WINDOW register
   (0 acts as 1). The walk stops at the first entry outside the window or after
   the oldest held entry.
2. Consecutive entries of one frame form a group. If the walk reached the
   oldest held entry with every entry in the window, and the ring has
   overwritten an entry since reset, the oldest group may be incomplete: it is
   dropped and CUT is set, even if it was complete. Nothing is kept
   (FRAMES = 0) only when the ring has wrapped and every held entry belongs to
   frame ``F``. Before the ring wraps nothing is cut, so the first frame after
   a reset keeps its entries.
3. ``num = sum(weight x score)`` and ``den = sum(weight)`` over the kept
   entries, and FRAMES counts the kept groups. With ``s = sum(score)`` over the
   ``n`` kept entries, the score is:

   .. list-table::
      :header-rows: 1

      * - Case
        - SCORE
        - ZERO
      * - ``den > 0``
        - ``floor((2 num + den) / (2 den))``, the weighted mean rounded half up
        - 0
      * - ``den = 0``, FRAMES > 0, WEIGHTED_ONLY = 0
        - ``floor((2 s + n) / (2 n))``, the unweighted mean rounded half up
        - 1
      * - ``den = 0``, FRAMES > 0, WEIGHTED_ONLY = 1
        - 0
        - 1
      * - FRAMES = 0
        - 0
        - 1

   WEIGHTED_ONLY is bit 1 of the CONTROL register.

The unweighted mean comes from a second walk. When the first walk ends with
``den = 0``, FRAMES > 0 and WEIGHTED_ONLY at 0, the pool reads the same entries again from the
newest, through the same stages and accumulators, with every weight taken
as 1. Every kept entry of such a window has weight 0, so the pool only sets the
low bit of each weight it reads. The sums then hold ``s`` and ``n``, the
grouping and cut come out as in the first walk, and the divider runs as for a
weighted mean. The word is pushed with ZERO set.

The score word goes into a four-entry FIFO and out on the score stream. The
sequencer starts a patch only when no window is being formed and the FIFO has a
free entry, so a held score stream stops the block between patches and nothing
is lost. A result therefore never arrives during a walk.

Release 1.1 sends 0 for every window with ``den = 0`` and goes from the sums
straight to rounding. Against it, a window with ``den = 0`` and FRAMES > 0 is
pushed ``23 + m`` cycles later, where ``m`` is the number of entries the walk
checks, up to and including the one at which it stops. The second walk takes
``m + 4`` cycles, because one read is issued per cycle and each passes two read
stages and the entry stage before its check. The sums, the dividend, its
magnitude and the 16 division steps then take 19 more. The worst case, a
walk over all 128 held entries, adds 151 cycles. No patch starts while a
window is being formed, so the next patch start comes at most 151 cycles later
as well. Windows with ``den > 0`` or FRAMES = 0 keep
their release 1.1 timing and scores.

Firmware can ask for release 1.1's score instead by setting
CONTROL.WEIGHTED_ONLY. The pool reads the bit once a window, in the cycle that
decides the second walk. That is the third cycle after the check of the entry
at which the first walk stops, and the one after ``den`` is compared with 0.
With the bit at 1 in that cycle, a window with ``den = 0`` and FRAMES > 0
takes no second walk. Its word is pushed with SCORE 0, ZERO set and FRAMES and
CUT as formed, two cycles later, as a window with FRAMES = 0 is. The bit
changes no other window.

The register is loaded at the clock edge that ends the cycle in which the core
registers accept a CONTROL write. A write accepted in the deciding cycle
therefore leaves the window with the value held before the write, and the
next window gets the new value. A write accepted in any earlier cycle applies
to the window. A core reset clears the bit together with RUN.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 0.6734 ns at 1.485 GHz, 0.625 ns at 1.6 GHz
     - 10 ns
   * - APB
     - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each enters
through a two-stage reset synchronizer in its own domain, which ``scan_mode``
bypasses. The bypass is an instantiated and-or cell (``AO22x1``) that synthesis
keeps, so that with ``scan_mode`` at 0 timing case analysis cuts the reset port
from the reset tree. Registers have synchronous resets, distributed through a registered,
replicated reset tree. Datapath registers that are always written before use
have no reset. Every hand-placed clock gate has its domain's reset ORed into
its enable.

The APB bridge is the only crossing. Its request level is synchronized into
``clk``, the address and data are held while it is high, and the acknowledge
level is synchronized back. Each domain's reset is also synchronized into the
other domain. The synchronized APB reset clears the core half, and the APB
half answers every transfer with ``apb_pslverr`` while it sees the core domain
in reset. A transfer already handed to the core half when ``rst_n`` falls gets
the core's true answer: done if the register access was performed, otherwise
``apb_pslverr`` with no effect.

Scan
====

In ``shift``, ``scan_mode`` and ``scan_en`` are 1, every clock gate is enabled
through its test enable, the reset synchronizers are bypassed, and each clock
shifts its own chains: sixteen chains, none mixing ``clk`` and ``pclk``.
``scan_out`` is gated by ``scan_mode`` and is 0 in ``func``. What a scan shift
leaves in the SRAMs, and the core reset that must follow it, are given in
*oatmeal-VQA interface*, section Resets.

The chains are first stitched by location after placement, and stitched
again once the clock tree is built: each clock's tree is walked from its port,
nearest branch first, and the flip-flops of each leaf follow each other on a
chain. Neighbours on a chain then share a clock buffer except where a chain
passes from one leaf to the next, so the hold check at a scan input rarely
needs a hold buffer. Register pairs that feed each other directly (shift
registers and synchronizers) stay together in their order.

With ``scan_mode`` at 1 and ``scan_en`` at 0, as in a tester's capture cycle,
every register takes its functional input and each reset port reaches its
reset tree without the synchronizer. ``core_reset_root`` then takes the
inverse of ``rst_n`` at each ``clk`` edge and ``apb_reset`` the inverse of
``presetn`` at each ``pclk`` edge, so a unit sees its reset from the second
edge after the port falls, and the port rules of ``func`` (for example
``patch_tready`` at 0 while the core domain is in reset) hold from the third
edge on. A beat can still pass at that edge.

Floorplan
=========

The die is an L: a rectangle of 246.240 x 209.520 um with its northeast
quarter, from x = 125.280 um and y = 106.920 um, left out for the decoder's
frame writer. The core is the same L 2.16 um inside the die, three quarters of
120.960 x 102.600 um, or 37,231.5 um2. The die's bounding box is 51,592.2 um2.

The outline was sized at RTL freeze from the synthesized netlist after the scan
swap: 11,855.4 um2 of cells and 11,597.0 um2 of macros over 63% gave 37,228
um2, and a quarter's aspect ratio of 1.18 left room for the macro columns of
the northwest leg. Since then the die, the notch corner and the core inset are
fixed values in the floorplan settings, so a later netlist changes the
starting utilization and never the outline. The floorplan reports the starting
utilization over the L, which must stay within one point of 63%, and the
layout's design check holds the database to the outline above.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - northwest leg
     - six activation macros (side A 0 to 3, side B 0 and 1) in three columns of
       two, and both queue macros against the notch's west-facing edge, all
       flush with the north edge; the activation feeder below them
   * - southwest quarter
     - the PE array with its skew registers; activation macros side B 2 and 3
       on the west edge, pins east
   * - inner corner
     - patch intake, at the patch pins
   * - southeast leg
     - the four weight macros in two facing columns at the east edge, weight
       feeder and requantizer between them and the array; sequencer, registers,
       APB bridge and the pool with its macro near the south pins

Macros stand in N or FN orientation with their pin edges facing the logic.
The channels between macro columns are 11.1 um in the northwest leg and
22.2 um between the weight columns, against a minimum of 5 um, so each SRAM
input has room for the hold buffers that its 50 ps of hold needs. Halos are
2 um.

The patch stream's pins lie on the notch's two inner edges, 0.1 um inside the
die. The score stream, APB, both clocks and resets and the scan ports lie on
the south edge. Signals route on M2 to M7.

Power grid
==========

VDD and VSS run as M1 and M2 rails on the cell rows, M5 straps 0.12 um wide
at a 2.7 um pitch, and M8 and M9 straps 2 um wide at a 6 um pitch. The M9
straps are the block's supply pins. The M5 pitch was halved from 5.4 um after
the array region dropped 5% on VDD in a placement trial. Via stacks from M5
to M8 are limited to six rows of cuts, which keeps their M6 and M7 pads under
the 0.64 um maximum width, and the M6 to M7 and M8 to M9 cuts use the pitches
that the kit's spacing rules need.

The drop is analysed with the chip's bumps modelled as feed points on the M9
straps, 50 um apart for each rail and checkered between the rails, and every
SRAM counted on top of its Liberty power at 3 mW at 1.485 GHz, or 3.24 mW at
1.6 GHz, the same energy per cycle.

Clock tree
==========

``clk`` has one tree from the south pin, built with BUFx4, BUFx8 and BUFx12f
buffers under a skew bound of 30 ps, and its wires are estimated on M5. The
tree builder is asked for BUFx8 leaf drivers and aims at a register clock
slew of 75 ps at the slow corner, so that a leaf takes more registers. The
BUFx12f draws about 1.7 times the internal power of the BUFx8 at these loads,
and leaves of x12f buffers made up half of an earlier tree's power. On the
release 1.3 placement the tree took 1,108 buffers at a 60 ps aim, 1,035 at
70 ps and 781 at 75 ps (80 ps gave 961 with 38 ps of skew); x10 leaf drivers
took 942 at 70 ps, but the clock network then drew 6.28 mW against 5.15. At
the typical corner, where sign-off bounds the clock-pin slew at 60 ps, the
slowest register pin reads about 47 ps. The SRAM clock pins are taken off the
net while the tree is built, so that the tree builder does not give them a
macro tree of their own, and are joined to the register tree afterwards. Each
SRAM wrapper's clock gate is the strongest ICG cell and stands beside its
macro's clock pin. The broadcast registers (array enable, wave bits, drain
selects, row biases) are cloned from placed timing before the tree is built,
so the tree reaches each clone near its loads. ``pclk`` has its own tree.

Each processing element has two clock gates: one for its operands, product
and accumulator, and one for its drain register, which copies the
accumulator through a single inverter. Placed by the placer near their own
registers, the two gates fell under different branches of the tree, so the
copy's launch and capture clocks shared little more than the trunk; the 5%
early and late derates on the rest of both branches then took about 15 ps
from a hold slack of about 30 ps, and hold repair padded about half of the
2,048 drain inputs. Before the tree is built, each element's drain gate is
therefore placed beside its compute gate, so that the tree builder hangs both
on one leaf and the copy's clocks part only below the gates. On the release
1.3 placement this took the hold buffers from 5,171 to 3,917 and the
register skew at the tree stage from 29.9 to 20.6 ps.

The builder's bound includes a reserve that it keeps for routing, and that
reserve takes up the whole 30 ps, so a routed tree can end just over it.
After routing, the ECO stage therefore moves the driver of the latest
register, its leaf buffer or, where a clock gate drives it directly, the
gate, from RVT to LVT, which keeps its footprint and wires, until the
extracted register arrivals lie within 27 ps.

Spare cells
===========

From release 1.3 the layout holds spare cells, which are placed and tied off
so that a later change can connect them in metal alone. They are not in the
RTL. The flow stage ``3_2_spares`` inserts them after the first global
placement, before repair and the clock tree. Spares stand in clusters. Each
spare's instance name is ``spareN_KIND_INDEX``, where ``N`` numbers the
cluster and ``KIND`` is one of the kinds in the mix below, and the two tie nets
of a cluster are ``spareN_tie_hi`` and ``spareN_tie_lo``. The stage writes its
plan, every spare with its cluster, region, kind, master, place and
orientation, and the spare check holds the final layout to it.

Cluster plan
------------

Clusters are placed in three passes. Each cluster goes to the free place
nearest its target point within 12 um, counting the x and y distances
together. A place is free where both rows of the cluster fit on standard-cell
rows clear of fixed cells, other clusters and the keep-outs. Cells of the
global placement are no obstacle, because legalization moves them aside.

1. Grid. A regular grid with a pitch of 30 um covers the core, starting half a
   pitch inside its lower left corner, so every point of the core lies within
   21.2 um of a grid point. A grid point that finds no free place, in the
   notch or on a macro, is dropped.
2. Control logic. Late changes land in the control logic, which gets the
   clusters in the table below. A unit's first cluster goes to its register
   nearest the mean position of its registers, and each further one to its
   register farthest from the clusters already placed for it. The stage stops
   if a unit gets fewer clusters than the table gives.
3. Coverage. While logic cells outside the SRAM channels remain farther
   than 22 um from every cluster, a cluster is added at the one of them with
   the most such cells within that distance. The distance is the reach of
   25 um less 3 um, kept in hand because repair and legalization still move
   cells after the stage.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clusters
   * - Output pool
     - ``u_pool``: ``phase``, ``zero``, ``sum_frames``, ``held_count``,
       ``issue_address``, ``issue_remaining``, ``write_pointer``,
       ``result_valid``, ``collecting``, ``issuing``, ``unit_walk``
     - 9
   * - Layer sequencer
     - every register of ``u_sequencer``
     - 2
   * - Patch intake
     - every register of ``u_intake``
     - 2
   * - APB bridge and registers
     - every register of ``u_apb`` and ``u_regs``
     - 2

The registers listed for the pool are its control registers: phase, zero flag,
frame count, held count, read address, remaining count, write pointer, result
flag, the walk's issuing and collecting flags and the unit-walk flag.

No cluster stands on a macro or its halo, or in the band along an SRAM's pin
edge where the macro's hold buffers go. The band is 8 um wide, measured from
the macro's edge, and runs the height of the macro and its halos. The SRAM
channels are otherwise open to clusters, so the pool's clusters may stand in
the channel between the weight macros.

A point lies in an SRAM channel when macros stand on both sides of it, left and
right or below and above, each within 25 um. Each macro's span is widened by
4 um for this test, so that the crossings between stacked macros count too.
Every channel of the floorplan is an SRAM channel by this rule.

The reach of a logic cell is the distance from its centre to the outline of
the nearest spare gate or flip-flop. Logic cells are the placed standard cells
other than spares, tie, tap, filler and decap cells. Every logic cell outside
the SRAM channels must lie within 25 um of a spare.

Mix
---

Every cluster holds the same 21 cells. Drives are x1 and x2, so that a spare
can drive a few tens of um of wire. The last column is what must lie within
15 um of the pool's control registers, measured from a register's centre to
the spare's outline.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each cluster
     - Near the pool
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 3
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 4
     - 30
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 3
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 11
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - 3
     - 22
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - 1
     - 5
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - 8
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - 1
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 7
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - 6
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 2
   * - ``tie_hi``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     -
   * - ``tie_lo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     -

The pool's column is ECO 1 of release 1.2 mapped onto the mix, 66 gates, 30
buffers and 2 flip-flops. Its AND3 gates are counted as two AND2 each, its
AND4 gates as three AND2, its NOR3 as a NOR2 and an OR2, its AND2x4 as an AND2
and its 30 tap buffers as buffers. The stage stops if the pool's spares fall
short of any kind.

A cluster occupies two abutting rows from one left edge. The lower row holds
the flip-flop, both ties and gates up to 3.94 um, and the upper row the
remaining gates in 3.62 um, so a cluster covers 2.04 um2.

Every spare is LVT. A metal-only change cannot swap a threshold voltage, so
a spare keeps LVT for good. The spares add nothing to the SLVT share.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Pin
     - Connection
   * - gate
     - every input
     - a tie net of its own cluster, consecutive gates taking the low and the
       high tie in turn
   * - gate
     - output
     - open
   * - flip-flop
     - ``D``
     - the cluster's low tie
   * - flip-flop
     - ``CLK``
     - in a control cluster (pool, sequencer, intake, register block and APB
       bridge), an ungated leaf of the ``clk`` tree; in a grid or coverage
       cluster, a leaf behind the clock gate of the nearest gated register
   * - flip-flop
     - ``SE``
     - the ``scan_en`` tree, through buffers and inverter pairs
   * - flip-flop
     - ``SI``, ``QN``
     - its scan chain, ``QN`` reaching only the next scan input of the chain
   * - tie
     - output
     - inputs of spares of its own cluster only

The stage connects the clock pin of each control cluster's spare flip-flop,
before the tree exists, to the ungated ``clk`` net, so the tree builder makes it
a sink of an ungated leaf. A register that a late change adds to control logic
often loads on every register write or in reset, which no unit's clock gate
covers: release 1.4 had to move the clock pin of the flip-flop that holds
CONTROL.WEIGHTED_ONLY in metal for that reason. Each grid and coverage cluster's
spare flip-flop goes to the clock gate output of the nearest gated ``clk``
register instead, so the tree builder makes it a sink of a leaf behind that
unit's clock gate, as nearly every register of the design is. With all 46
spare flip-flops on the ungated root, the tree stage built about 250 more
buffers, because the scattered sinks joined the root's own clusters. The spare
check fails a control cluster's flip-flop that is clocked through a gate, and
the spare table's ``clock_gate`` column gives each flip-flop's gates. Its scan
input and output are
connected by the restitch along the clock tree (section Scan), which places it
on a ``clk`` chain like any other scan flip-flop and keeps the chains
balanced. A spare flip-flop that is brought into use is therefore already
scanned. No spare is on ``pclk``.

A spare flip-flop of a grid or coverage cluster draws clock power only while
its gate is enabled; the 15 of the control clusters draw it in every cycle.
All spare cells together drew 0.038 mW on the throughput workload at TT at
1.485 GHz in record run r13 (0.040 mW at 1.6 GHz), 0.037 mW of it in the spare
flip-flops.

Protection in the flow
----------------------

Spares are placed with fixed status where they are inserted, and their supply
pins are connected in the same stage, because later supply connection skips
``dont_touch`` cells. Every spare and both tie nets of each cluster carry
``dont_touch``, which keeps repair, resizing, cloning, buffering, threshold
swaps and drain balancing off them.

The spare flip-flops lose ``dont_touch`` only while the clock tree builder,
the chain restitch and hold repair run, and get it back after each. The layout
tool refuses those steps on a ``dont_touch`` instance, and each of them must
connect a spare flip-flop. The tree builder moves every sink's clock pin onto
its leaf net, the restitch reconnects every scan input, and hold repair can
buffer a spare flip-flop's scan input. Fixed status keeps the flip-flops in
place while they are open to those steps.

The spare check reads the final database and netlist and fails on any of the
following:

* a planned spare that is missing, or an unplanned one,
* a spare whose master, place, orientation or fixed status differs from the
  plan,
* a connection that breaks the table under Connections, in the database or in
  the netlist,
* a logic cell outside the SRAM channels beyond the reach,
* fewer spares of a kind near the pool's control registers than the mix
  table gives.

It is seen to fail on three planted faults: a spare moved, a spare gate whose
output drives a load, and a spare removed.

Sign-off takes the spares with no entry of their own. Its equivalence and RTL
comparisons work in functional mode with ``scan_en`` held at 0, under the
entry that already covers the inserted scan logic. Its structure check passed
with the spares on the first netlist that held them, in the settlement run s1.

Use in a metal-only change
--------------------------

A later change connects spares with metal and vias only. These rules keep the
base layers as they are:

* A spare is never moved, resized, swapped or removed.
* A gate in use keeps its unused inputs on its tie net.
* A flip-flop in use keeps its place on the chain, so it stays scanned. Its
  data input is taken off the low tie in metal.
* A flip-flop in use keeps its clock when the gate above it is enabled in
  every cycle in which the new register must load. Otherwise its clock pin
  moves in metal onto a nearby leaf of the ``clk`` tree that no gate stops.
* Outputs of spares left unused stay open.

Under these rules a change that keeps ``base_layers`` in its ``frozen`` table
needs no ``except`` entry for the spares it uses, except that a moved clock pin
adds a sink to the tree. Where the ``frozen`` check reports that sink, the
configuration lists the flip-flop under ``except`` with the reason. The
flip-flop's two scan hops, from its chain neighbour and to the next one, then
cross leaves. Their hold is checked at the fast corner in ``shift`` mode and
padded with spare buffers where it falls short.
