First whole sign-off
====================

The first whole ``signoff run`` was made on the first routed layout of the full
design (eight columns, 85,163 cells after routing, before the clone step was
part of the flow), with the bench of that time. Its verdict was SIGNOFF FAIL:
20 checks passed and nine failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, structure, grid, placement, macros, routing, lvs,
       parasitics, corners, equiv, rtl, power, ir, clocks, sdc, constrained,
       exceptions, goals
     - pass
     -
   * - bench, coverage, mutants
     - fail
     - the ``apb`` run read back descriptor bits that no field lists
       (``0xFFFFFFFF`` for ``0x00000FFF`` at 5,078 ns); coverage and mutants
       need every run to pass
   * - gatesim
     - fail
     - from random start states the bench took a score handshake at 1.0 ns,
       before the core reset had acted
   * - crossings
     - fail
     - no ``[[crossing]]`` entries yet
   * - slack
     - fail
     - hold in ``shift`` from ``scan_in[8]`` to a scan input of the weight
       feeder: -0.3 ps (SS), -1.6 ps (TT), -4.9 ps (FF)
   * - electrical
     - fail
     - 35 pins over Liberty's 320 ps slew at SS in both modes, worst 387 ps at
       two repair buffers
   * - drc
     - fail
     - power grid vias: 1,242 markers of M6.W.2 (maximum M6 width) and 311 of
       V7.M7.EN.1 (V7 enclosure by M7), both on the M5 strap pitch
   * - record
     - fail
     - no ``runs/signoff.csv`` yet

Figures from that run: setup slack +0.9 ps (worst of every mode and corner),
hold -4.9 ps, power 68.3 mW on the workload, IR drop within the 3% limit on
both rails, bench patch cycles 5,177 at eight columns (41,416 cycles x columns
against 65,536), die 48,826 um2, 67,447 synthesized cells, 72,713 timed
endpoints, 17 exceptions.

Fixes that followed: the descriptor registers keep only their fields; the
bench ignores score handshakes while ``rst_n`` is low; crossings are listed in
the sign-off configuration (the APB bridge's handshake levels, its held
request and answer, the two port resets and the cross-domain resets); the
layout items went to the closure work recorded in the run table.
