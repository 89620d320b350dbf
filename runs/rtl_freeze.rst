RTL freeze
==========

The RTL is frozen at commit ``ceae3ce`` (the assertion that a column drains
once per wave), the last RTL change after the first whole sign-off, the
closure runs and the mutant review. Later changes to the RTL need a reason
from a report, a review or a failing test, named in their commit.

The freeze fixes the outline that the floorplan derives from the synthesized
netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die bounding box
     - 246.240 x 209.520 um, 51,592 um2
   * - notch
     - the northeast quarter, from x = 125.280 um and y = 106.920 um
   * - core
     - L of three quarters of 120.960 x 102.600 um, 37,231.5 um2, 2.16 um
       inside the die
   * - starting utilization over the L
     - 63.0%: 11,855.4 um2 of cells with scan flip-flops and 11,597.0 um2 of
       macros
   * - ``COLUMNS``
     - 8

Figures from ``build/oatmeal_vqa/reports/2_1_floorplan.txt`` of the flow run
on that commit.
