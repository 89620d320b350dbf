Whole sign-off of fd94ca0
=========================

This run was superseded by the whole sign-off of ``7559abb``
(``signoff_final.rst``), on the layout with balanced scan chains.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``fd94ca0``: the flow from synthesis to the merged GDS (eight threads), the
whole sign-off command, then the project's own checks. The verdict was
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels and faults
had nothing to judge (record wrote ``runs/signoff.csv``, since replaced by the later run's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (func, SS)
     - +12.2 ps
   * - worst hold slack (both modes, FF)
     - +9.6 ps
   * - clock skew, latency, clock-pin slew
     - 17.6 ps, 374 ps, 31.9 ps
   * - port-register skew
     - 4.1 ps on ``clk`` (limit 33.7), 2.6 ps on ``pclk``
   * - static IR drop
     - VDD 1.15% (8.03 mV), VSS 1.12% (7.87 mV), limit 3%
   * - power on the workload (TT)
     - 69.8 mW, of which 50.1 mW the 15 SRAMs with 3 mW each added
   * - cells
     - 67,660 synthesized, 86,578 placed; 13,372 um2 of cells
   * - DRC, router, LVS
     - 0 judged markers, 0 router violations, LVS clean
   * - bench, coverage, mutants
     - 13 of 13; 99.2% lines, 98.1% branches; 27 of 30 and 18 of 20
   * - throughput
     - 5,177 cycles per patch at 8 columns, 41,416 against 65,536

The project's checks on the same final database:

* drain stage slacks 63.6, 35.6, 49.4, 16.8, 16.2 and 54.1 ps, a spread of
  47.4 ps against 70 (``runs/stage_slack.csv``);
* 59 clones of the wave and drain-select registers in the final netlist, with
  their loads and slack (``runs/clones.csv``);
* SLVT share within 28% (8.9% of cells after routing);
* scan shift through all 16 chains (17,418 flip-flops) and the four-state
  reset simulation pass;
* the design check failed one item: the clone step of that commit put each
  clone ahead of its original, and one core chain grew to 1,193 flip-flops
  against a mean of 1,155. Commit ``bed2968`` appends clones to the shortest
  chain instead (15 chains of 1,155 on the placed database); the signed-off
  layout has not been rebuilt with it;
* equivalence of the routed netlist with the RTL was not proved (listed in
  ``signoff/pending``); the synthesized netlist was proved.

``make views`` then rebuilt the hand-off views from this layout and every view
check passed (largest ``clk`` insertion 433, 307 and 235 ps at SS, TT and FF).
``sim/regress.sh`` on the same RTL passed 18 of 18 runs at 8 columns and 36 of
36 at 3 and 10 columns, in both simulators.
