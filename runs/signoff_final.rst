Final sign-off
==============

``make final`` and then ``make signoff SIGNOFF_FLAGS=--record`` ran from a
clean checkout of commit ``7559abb`` with eight threads: the flow from
synthesis to the merged GDS (8 minutes), the whole sign-off command in both
modes at SS, TT and FF, then the project's own checks (59 minutes in all). The
verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record wrote
``runs/signoff.csv``). Every project check passed, and ``make`` ended with exit
status 0. An earlier run of the same commands on ``9799941``, whose layout
files are the same, gave a byte-identical DEF and netlist.

This is the first whole sign-off of the layout whose clone step appends each
clone to the shortest scan chain, and the first with the routed netlist proved
equal to the RTL by the project's equivalence step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - +10.1 ps (func, SS)
   * - worst hold slack
     - +11.3 ps (shift, FF), +12.8 ps in func (FF)
   * - clock skew, latency, clock-pin slew
     - 23.8 ps, 360 ps, 31.9 ps
   * - port-register skew on ``clk`` in func
     - 5.8 ps at SS, 6.9 ps at FF (limit 33.7); 2.5 ps on ``pclk``
   * - static IR drop
     - VDD 1.14% (7.97 mV), VSS 1.11% (7.74 mV), limit 3%
   * - power on the workload (TT)
     - 68.1 mW, of which 50.1 mW the 15 SRAMs with 3 mW each added
   * - cells
     - 67,660 synthesized (67,593 without buffers and ties), 88,648 placed;
       13,458 um2 of cells
   * - DRC, router, LVS
     - 0 judged markers of 258 rules, 0 router violations, LVS clean
   * - bench, coverage, mutants
     - 13 of 13; 99.2% lines, 98.1% branches; 27 of 30 and 18 of 20
   * - throughput
     - 5,177 cycles per patch at 8 columns, 41,416 against 65,536

The project's checks on the same final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drain stage slacks (``runs/stage_slack.csv``)
     - 59.6, 44.3, 56.2, 8.6, 14.0 and 35.2 ps, a spread of 51.0 ps against 70
   * - clone record (``runs/clones.csv``)
     - 59 clones of 16 wave and drain-select registers, with loads and slack
   * - clock report (``runs/clock.*.csv``)
     - ``clk`` insertion 372.8 to 495.6 ps at the slow corner over all 17,340
       sinks, SRAM clock pins and clock-gate outputs included
   * - design check, placed and final
     - utilization 63.0% at the start and 67.7% placed over the L; 15
       ``clk`` chains of 1,155 and one ``pclk`` chain of 93
   * - SLVT share
     - 5.8% of placed cells, 11.2% of synthesized cells, limit 28%
   * - SRAM power (``runs/sram_power.csv``)
     - each macro's Liberty power and the 3 mW added
   * - scan shift simulation
     - 16 chains, 17,418 flip-flops
   * - four-state reset simulation
     - RTL and final netlist, both resets held 100 ns
   * - counter proof
     - passed
   * - equivalence
     - synthesized netlist 25 s; final netlist without clones 54 s, with
       clones after reset 24 s

Lines from the sign-off report::

  PASS  slack        36 of 36 items passed, 689 s
  PASS  clocks       16 of 16 items passed, 1812 s
  PASS  drc          3 of 3 items passed, 3044 s
  SIGNOFF PASS oatmeal_vqa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock report gives the spread of insertion over every sink, SRAM
clock pins and clock-gate inputs included (122.8 ps at the slow corner), while
sign-off reports a clock skew of 23.8 ps and passes it. The crossing of ``rst_n`` into the
core reset's scan bypass is listed under scheme ``other`` and printed as not
verified; the reason is in ``signoff/oatmeal_vqa.toml``.

``make views`` then rebuilt the hand-off views from this layout, and every view
check passed (largest ``clk`` insertion 432, 310 and 240 ps at SS, TT and FF).
