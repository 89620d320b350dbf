First synthesis and the column count
====================================

The first synthesis of the full RTL ran at the slow corner with LVT, RVT and
SLVT cells, registers kept, and the units kept as modules so that cells can be
counted by unit. The same script and RTL were then synthesized at three and
ten columns to choose ``COLUMNS``. Counts include clock gates and exclude the
15 macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - 3 columns
     - 8 columns
     - 10 columns
   * - ``u_array``
     - 12,709
     - 31,422
     - 39,373
   * - ``u_requant``
     - 17,553
     - 17,560
     - 17,563
   * - ``u_act_feed``
     - 4,177
     - 5,324
     - 5,286
   * - ``u_pool``
     - 3,668
     - 3,727
     - 3,747
   * - ``u_regs``
     - 3,262
     - 3,094
     - 3,099
   * - ``u_intake``
     - 1,677
     - 1,685
     - 1,707
   * - ``u_weight_feed``
     - 1,636
     - 1,642
     - 1,644
   * - ``u_sequencer``
     - 1,542
     - 1,622
     - 1,576
   * - ``u_act_mem``, ``u_weight_mem``
     - 1,390
     - 1,398
     - 1,394
   * - ``u_apb``, top, reset synchronizers
     - 520
     - 656
     - 650
   * - all
     - 48,134
     - 67,940
     - 76,039

One column costs about 3,900 array cells. Ten columns give the count nearest
80,000, but under the specification no layer is wider than eight output
pixels and a tile never crosses an output row, so columns 8 and 9 would hold
a pixel in no legal layer. They would be logic added to reach a size, and
their work would not shorten a patch (5,172 cycles at ten columns against
5,171 at eight, by the tile schedule). ``COLUMNS`` therefore stays at the
planned 8, with 67,940 synthesized cells, 15% under the 80,000 of the plan.
Scan, clock tree, repair and hold buffering add cells after synthesis; the
final count is in the run table.

Making columns beyond eight useful would need tiles that cross output rows
and an activation feeder that arbitrates two reads a cycle across the four
macros of a side, with an array stall where both fall in one macro. That is an
architecture change and was not made.

The SLVT share at synthesis was 10.8% to 12.0% of cells, against the limit of
28%. The requantizer came out at 17,560 cells, 3% over the plan's budget of
17,000 (R11).

Runs: the first synthesis at eight columns (cells by unit in
``build/oatmeal_vqa/synth/cells_by_unit.txt``), and the same script at three
and ten columns, all on the RTL of the commit that added the full RTL.
