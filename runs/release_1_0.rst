Release 1.0
===========

Release 1.0 is commit ``2109acf``. On a clean checkout of it, with eight
threads, ``make final`` built the layout from synthesis to the merged GDS,
``make signoff SIGNOFF_FLAGS=--release`` ran the whole sign-off command under
the release bars and then the project's own checks, and ``make views`` built
and checked the hand-off views. The flow and sign-off took 55 minutes 45
seconds, and the views 2 minutes 32 seconds. The release bars let nothing
stand open, count the design's own bench alone for the mutant bars, and
compare the run's main figures with ``runs/signoff.csv`` within 2%. The
sign-off command refuses to write that record in a release run, so the record
it compared with was written by run f3, the whole sign-off of ``d12e2f8`` with
``--record``, whose layout files are those of the release commit.

The verdict was SIGNOFF PASS, with 29 checks passed and five with nothing to
judge (frozen, antenna, rebuilt, levels, faults). Every project check passed, and ``make``
ended with exit status 0. The views run ended with ``views check: every view
passed``.

Lines from the sign-off report::

  PASS  crossings    8 of 8 items passed, 464 s
  PASS  slack        36 of 36 items passed, 884 s
  PASS  clocks       16 of 16 items passed, 1880 s
  PASS  gatesim      20 of 20 items passed, 1988 s
  PASS  drc          3 of 3 items passed, 2779 s
  PASS  mutants      2 of 2 items passed, 2820 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS oatmeal_vqa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closure since ``7559abb``
-------------------------

The outline was derived from the netlist's cell area on every run, so a
change of synthesis or an ECO could move the die that chip integration plans
around. The die box, the notch corner and the core inset are now fixed values
in the floorplan settings, the floorplan reports the starting utilization
that they give (63.0% on this netlist), the design check fails a database or
settings that differ from the specification's outline, and the limits pin
``die_area_um2`` to the bounding box (51,592.2 um2, goals check passed).

Sign-off had listed the crossing from ``rst_n`` to ``core_reset_root`` under
scheme ``other`` and printed it as not verified. Synthesis had built the core
reset synchronizer's scan bypass as an OA222 gate whose redundant consensus
term kept ``rst_n`` connected to the reset root with ``scan_mode`` at 0, so
case analysis could not cut it. The bypass of both synchronizers is now an
instantiated AO22 cell that synthesis keeps, and the entry is gone. The
crossing report's lines for both reset synchronizers in the release run::

  mode  from       clock         to                                       clock  entry
  func  presetn    asynchronous  u_apb_reset_sync.first_stage             pclk   reset/presetn
  func  rst_n      asynchronous  u_core_reset_sync.first_stage            clk    reset/rst_n
  func  apb_reset  pclk          u_apb.u_apb_reset_sync.first_stage       clk    reset/apb_reset
  func  reset_apb  clk           u_apb.u_core_reset_sync.first_stage      pclk   reset/apb_reset

The first two are the ports into the two synchronizers whose bypass changed;
the line ``rst_n`` to ``core_reset_root`` under ``other/rst_n`` of the earlier
report is gone. The last two are each domain's reset into the other domain
(the APB bridge's own synchronizers).

The bypass change gave a new mutant in the synchronizer, which no bench run
saw because every run held ``scan_mode`` at 0. The bench's new run
``scan_reset`` resets the core through the bypass with ``scan_mode`` at 1
and catches it (``mutants.rst``).

Timing
------

The five worst setup paths of ``clk`` in ``func`` at SS, and the five worst
hold paths at FF (``shift`` at FF gives the same five), from the release
run's timing reports. A hold path that ends on a scan input (SI) is a hop
along a scan chain, which the scan flip-flop's hold check times in both
modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Drain stage
   * - setup, func SS
     - 14.3
     - ``u_requant.g_lane[5].u_lane.fits_byte_q``
     - ``u_act_mem.u_side_b_2`` macro ``wd_in[41]``
     - 6
   * - setup, func SS
     - 14.5
     - ``u_requant.g_lane[0].u_lane.clip_q``
     - ``u_act_mem.u_side_a_1`` macro ``wd_in[7]``
     - 6
   * - setup, func SS
     - 16.3
     - ``u_array.g_row[1].g_column[7].u_pe.weight_q[1]``
     - ``u_array.g_row[1].g_column[7].u_pe.product_q[14]``
     - none (PE multiply)
   * - setup, func SS
     - 17.5
     - ``u_array.g_row[1].g_column[0].u_pe.weight_q[1]``
     - ``u_array.g_row[1].g_column[0].u_pe.product_q[14]``
     - none (PE multiply)
   * - setup, func SS
     - 17.7
     - ``u_act_feed.read_valid``
     - ``u_act_mem.u_side_a_1`` macro ``addr_in[2]``
     - none (activation read)
   * - hold, func FF
     - 11.7
     - ``u_regs.wdata_low[30]``
     - ``u_weight_mem.u_bank_2`` macro ``wd_in[30]``
     - none (weight write)
   * - hold, func FF
     - 13.3
     - ``u_requant.g_lane[5].u_lane.total_q[11]``
     - ``u_requant.g_lane[5].u_lane.carry_q[12]`` SI
     - scan hop
   * - hold, func FF
     - 13.5
     - ``u_array.g_row[7].g_column[2].u_pe.drain_q[5]``
     - ``u_array.g_row[7].g_column[4].u_pe.acc_q[1]`` SI
     - scan hop
   * - hold, func FF
     - 13.6
     - ``u_regs.g_descriptor[6].value[13]``
     - ``u_regs.u_patches.count[16]`` SI
     - scan hop
   * - hold, func FF
     - 13.6
     - ``u_requant.g_lane[5].u_lane.total_q[25]``
     - ``u_requant.g_lane[5].u_lane.sum_q[22]`` SI
     - scan hop

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7559abb`` (f2)
     - ``d12e2f8`` (f3)
     - release ``2109acf``
   * - worst setup slack (func SS)
     - +10.1 ps
     - +14.3 ps
     - +14.3 ps
   * - worst hold slack (FF)
     - +11.3 ps (shift), +12.8 ps (func)
     - +11.7 ps (both modes)
     - +11.7 ps (both modes)
   * - crossings under ``other``
     - 1 (``rst_n`` to ``core_reset_root``)
     - 0
     - 0
   * - clock skew, latency, clock-pin slew
     - 23.8 ps, 360 ps, 31.9 ps
     - 24.6 ps, 360 ps, 26.1 ps
     - 24.6 ps, 360 ps, 26.1 ps
   * - port-register skew on ``clk`` in ``func``, SS and FF (limit 33.7)
     - 5.8 ps, 6.9 ps
     - 7.1 ps, 8.5 ps
     - 7.1 ps, 8.5 ps
   * - static IR drop, VDD and VSS
     - 1.14%, 1.11%
     - 1.20%, 1.08%
     - 1.20%, 1.08%
   * - power on the workload (TT)
     - 68.1 mW
     - 69.2 mW
     - 69.2 mW
   * - cells, synthesized and placed
     - 67,660 and 88,648
     - 67,544 and 85,573
     - 67,544 and 85,573
   * - SLVT share of placed cells
     - 5.8%
     - 11.1%
     - 11.1%
   * - drain stage spread
     - 51.0 ps
     - 44.0 ps
     - 44.0 ps
   * - clones
     - 59
     - 68
     - 68
   * - scan chains on ``clk``
     - 15 of 1,155
     - 9 of 1,156 and 6 of 1,155
     - 9 of 1,156 and 6 of 1,155
   * - bench runs, mutants
     - 13 items; 27 of 30, 18 of 20
     - 13 items; 27 of 30, 18 of 20
     - 14 items; 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.2%, 98.1%
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - largest ``clk`` insertion in the views, SS/TT/FF
     - 432, 310, 240 ps
     - not built
     - 441, 311, 237 ps

No setting of the flow changed between f2 and f3. Synthesis of the changed
netlist gave 116 fewer cells, and the layout took its own course from there:
setup at sign-off is 4.2 ps better and hold 0.4 ps better, the repair at
global routing left 10,053 cells in SLVT against 5,462 in f2, so the SLVT
share rose from 5.8% to 11.1% (limit 28%), and power rose by 1.1 mW.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drain stage slacks (``stage_slack.csv``)
     - 47.5, 53.2, 58.3, 40.3, 29.3 and 14.3 ps, a spread of 44.0 ps against 70
   * - clone record (``clones.csv``)
     - 273 broadcast registers, 68 clones
   * - clock reports (``clock.*.csv``)
     - passed in both modes at both corners
   * - design check, floorplan and final
     - outline, starting utilization 63.0%, settings, notch, keep-outs, orientation, pins (south 189, notch 66 and 65), scan (``clk`` chains of 1,155 to 1,156, ``pclk`` 93) and routing layers passed
   * - SLVT share
     - 9,535 of 85,573 placed cells, 11.1% against 28%
   * - SRAM power (``sram_power.csv``)
     - written
   * - scan shift simulation
     - 16 chains, 17,427 flip-flops
   * - four-state reset simulation
     - RTL and synthesized netlist, both resets held 100 ns
   * - counter proof
     - passed, and failed on its planted fault
   * - result ring and array enable checks
     - 12 ring entries and 12 patches, and both planted faults failed
   * - equivalence
     - synthesized netlist 30 s; final netlist without clones 56 s, with clones after reset 24 s
   * - cells added (``cells_added.csv``)
     - the kinds add up to the 18,029 cells between 67,559 synthesized and 85,588 placed, macros counted
   * - clock tree (``clock_tree.csv``)
     - ``clk`` insertion 378.6 to 484.2 ps at SS and 203.3 to 259.9 ps at FF over 17,349 sinks

Not checked
-----------

The hand-off views were checked as listed in *oatmeal-VQA integration notes*,
section Hand-off views; no chip-level router or flat chip timing has read
them. SRAM timing and power are estimates from typical-only views and 3 mW for
each macro. The release run compared ``runs/signoff.csv``
and could not rewrite it. A second run in the same checkout after the release
run, ``make signoff SIGNOFF_FLAGS=--record`` with its own output folder (run
r2, 50 minutes 26 seconds), gave SIGNOFF PASS with 28 checks passed and six
with nothing to judge, every project check passed again, and the record it
wrote was byte-identical to the committed one.
