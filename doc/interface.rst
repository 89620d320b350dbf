======================
oatmeal-VQA interface
======================

This is what is seen at the ports and registers of ``oatmeal_vqa``. It is
complete enough to verify the block from. Sizes, layouts and arithmetic are in
the specification (*oatmeal-VQA specification*).

The block is sold in two speed grades, with ``clk`` at 1.485 GHz or at
1.6 GHz. Both behave alike at the ports and registers, cycle for cycle, so
everything below holds at either grade.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.485 GHz or 1.6 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``patch_tdata``
     - in
     - 128
     - ``clk``
     - patch stream data
   * - ``patch_tvalid``
     - in
     - 1
     - ``clk``
     - patch stream valid
   * - ``patch_tready``
     - out
     - 1
     - ``clk``
     - patch stream ready, from a register
   * - ``patch_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``score_tdata``
     - out
     - 64
     - ``clk``
     - score word
   * - ``score_tvalid``
     - out
     - 1
     - ``clk``
     - score valid
   * - ``score_tready``
     - in
     - 1
     - ``clk``
     - score ready
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB3 response
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is 0 while ``scan_mode`` is 0

Patch stream
============

A packet is one header beat followed by 64 pixel beats, with ``patch_tlast`` on
the last pixel beat and on no other.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0
     - 31:0
     - frame number
   * - 0
     - 39:32
     - patch index within the frame
   * - 0
     - 40
     - LAST_IN_FRAME: the last patch of its frame
   * - 0
     - 127:41
     - ignored
   * - ``b`` = 1 to 64
     - ``8i+7:8i``
     - pixel ``16 x ((b-1) mod 2) + i`` of image row ``(b-1) / 2``, unsigned luma

The beat after one that carries ``patch_tlast`` is always taken as a header, and
so is the first beat after a core reset. A packet is queued only if
``patch_tlast`` arrives on exactly its 65th beat. Otherwise DROPS counts one
when the packet is found malformed, at a ``patch_tlast`` before the 65th beat or
at a 65th beat without ``patch_tlast``, and every beat through the next
``patch_tlast`` is discarded. A core reset during
a packet therefore loses at most that packet and the next, and the stream is
aligned again after the next ``patch_tlast``.

``patch_tready`` is 0 while the core domain is in reset, while the queue and
skid buffer are full, and for a few cycles while the activation feeder reads the
queue. The parser waits during those reads (see Requests that meet), so the
two-entry skid buffer can fill while the queue still has room. No beat is lost.
A queued patch is scored when the sequencer reaches it,
in arrival order.

Score stream
============

One word is sent for each frame whose last patch (LAST_IN_FRAME) has been
scored, in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - FRAME
     - frame number of the last patch
   * - 47:32
     - SCORE
     - mean score of the kept results of the window, signed Q8.8: weighted by
       saliency, or unweighted when ZERO is set, and 0 when FRAMES is 0
   * - 55:48
     - FRAMES
     - number of kept groups (runs of consecutive kept results of one frame)
   * - 56
     - CUT
     - the window was cut to the whole frames among the newest 128 results
   * - 57
     - ZERO
     - the saliency weights of the kept results summed to zero
   * - 63:58
     -
     - 0

``score_tvalid`` stays high, with ``score_tdata`` unchanged, until
``score_tready`` is seen high at a rising edge of ``clk``. Each word is sent
exactly once. ``score_tvalid`` is 0 while the core domain is in reset.

Registers
=========

Registers are 32 bits wide at byte addresses, in the core domain, and reached
through the APB bridge. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5651_08xx
     - ``[7:0]`` COLUMNS, ``[15:8]`` rows (8), ``[31:16]`` 0x5651
   * - 0x004
     - CONTROL
     - RW
     - 0
     - ``[0]`` RUN: score queued patches, ``[1]`` WEIGHTED_ONLY: a window
       whose kept results all have weight 0 scores 0 with ZERO set, as in
       release 1.1, instead of the unweighted mean
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0006
     - ``[0]`` BUSY (a patch is being scored), ``[1]`` IDLE (RUN and BUSY are 0),
       ``[2]`` QUEUE_EMPTY, ``[3]`` QUEUE_FULL (8 patches queued),
       ``[11:8]`` patches queued, ``[14:12]`` scores waiting in the FIFO.
       A patch is queued from its complete packet until the sequencer releases
       it after its last queue read (*oatmeal-VQA specification*, section
       Patch start and end)
   * - 0x00C
     - WINDOW
     - RW
     - 1
     - ``[7:0]`` window length in frames; 0 acts as 1
   * - 0x010
     - LAYERS
     - RW, idle only
     - 1
     - ``[3:0]`` number of descriptors used, 1 to 8
   * - 0x014
     - PATCHES
     - RO
     - 0
     - patch results written to the ring, modulo 2^32
   * - 0x018
     - DROPS
     - RO
     - 0
     - malformed packets discarded, modulo 2^32
   * - 0x01C
     - SCORES
     - RO
     - 0
     - window scores formed, modulo 2^32
   * - 0x020
     - WADDR
     - RW
     - 0
     - ``[9:0]`` weight word address of the next commit
   * - 0x024
     - WDATA_LO
     - RW
     - 0
     - low half of the next weight word
   * - 0x028
     - WDATA_HI
     - RW, idle only
     - 0
     - writing commits ``{WDATA_HI, WDATA_LO}`` at WADDR and then adds 1 to WADDR
   * - 0x100 + 16n + 4j
     - DESC n, word j
     - RW, idle only
     - 0
     - layer descriptor ``n`` (0 to 7), word ``j`` (0 to 3)

The weight memory is written only through WDATA_HI and cannot be read over APB.
A read of WDATA_HI returns the last value written to it.

APB transfers
=============

The completer follows APB3. ``apb_pready`` is held low for at most eight
``pclk`` cycles of the access phase while a transfer crosses into the core
domain and back. ``apb_prdata`` changes only in the cycle in which
``apb_pready`` is high, and holds its value between transfers. ``presetn``
clears it to 0. A transfer completes
with ``apb_pslverr`` high and has no effect when:

* its address is not in the register map,
* it writes a read-only register,
* it writes LAYERS, WDATA_HI or a descriptor while IDLE is 0,
* it writes LAYERS with a 32-bit value of 0 or above 8,
* the core domain is in reset (a read then returns 0).

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a descriptor, LAYERS or WDATA_HI while a patch runs or RUN is 1
     - refused with ``apb_pslverr``; nothing changes. To reprogram, clear RUN,
       wait for IDLE, write, set RUN.
   * - CONTROL.RUN cleared during a patch
     - the patch finishes and its result is written; no further patch starts
   * - WINDOW written while scores are being formed
     - a window already started uses the old value; every later one the new
   * - APB write to WADDR or WDATA_LO at any time
     - takes effect; only the commit through WDATA_HI is restricted
   * - Feeder read and intake write on one queue macro in one cycle
     - the read goes first and the write waits; no beat is lost
   * - Read and write on one activation or weight macro in one cycle
     - never happens: a layer's reads wait for the previous layer's last write,
       and weight writes are accepted only while IDLE
   * - ``score_tready`` held low
     - scores wait in the four-entry FIFO; when it has no unclaimed entry, no
       patch starts, the queue fills and ``patch_tready`` falls. Nothing is lost
   * - Malformed patch packet
     - discarded through its ``patch_tlast``; DROPS counts one
   * - Window longer than the 128 held results
     - cut to the whole frames held; CUT set
   * - Window whose kept results all have weight 0, FRAMES above 0
     - SCORE is the unweighted mean of their scores, rounded half up, and ZERO
       is set. The pool walks the results twice, so the word and the next patch
       start come later (*oatmeal-VQA specification*, section Output pool)
   * - Same window with CONTROL.WEIGHTED_ONLY at 1
     - SCORE 0, ZERO set, FRAMES and CUT as formed, with no second walk and
       release 1.1's timing
   * - CONTROL written while a window score is formed
     - the pool reads WEIGHTED_ONLY once a window, in the cycle that decides
       the second walk. A write accepted by the core registers in that cycle
       applies from the next window, and one accepted earlier applies to this
       window (*oatmeal-VQA specification*, section Output pool)
   * - Window that keeps no result (FRAMES 0): more than 128 results written
       since the core reset, and the newest 128 all of the window's frame
     - SCORE 0, ZERO set

Resets
======

Both clocks run continuously in ``func``. Both resets are asynchronous at the
ports and must be held low for at least 100 ns with both clocks running. Both
may be asserted in any cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every core register returns to its reset value: CONTROL, LAYERS,
       descriptors, counters, the queue (emptied), the ring (emptied), the score
       FIFO (emptied) and any patch in progress. The weight memory keeps its
       contents. ``patch_tready`` and ``score_tvalid`` are 0 from the fifth
       ``clk`` edge after ``rst_n`` falls until the reset ends, and a beat or a
       word can still pass at that edge.
       Each APB transfer while the core domain is in reset completes with
       ``apb_pslverr`` and has no effect. A transfer in progress when the reset
       arrives either completes normally or with ``apb_pslverr`` and no effect.
   * - ``presetn`` alone
     - The APB half of the bridge returns to idle and the core half drops any
       pending request. A write in progress when the reset arrives is performed
       once or not at all. Core registers and traffic on both streams are not
       affected. The first transfer after the reset ends is performed exactly
       once.
   * - both
     - as both of the above; the block is then as after power-up, except for the
       weight memory

After ``rst_n`` rises, the patch stream accepts beats within 8 ``clk`` cycles and
APB transfers reach the core registers within 8 ``pclk`` cycles. A transfer
that starts within those 8 cycles is either refused with ``apb_pslverr`` and no
effect or performed, and once one is performed every later one is.

A scan shift overwrites every SRAM, the weight memory included, because
``scan_en`` opens each macro's clock gate while its enables come from shifting
flip-flops. It must be followed by a core reset, after which the weights must
be written again. The core reset also returns the APB bridge to idle, because
a request that the shift leaves in flight is refused during the reset. No
``presetn`` is needed.
