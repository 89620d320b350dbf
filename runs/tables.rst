Recorded tables
===============

The tables in this folder are written by the project's scripts from the final
layout, in ``make signoff`` after the sign-off command, and each names its
generator in its first line. Those committed now come from record run r13 on
the release 1.5 layout (``release_1_5.rst``), the one layout that is signed off
at 1.6 GHz and at 1.485 GHz. So does ``signoff.csv``, which the sign-off
command writes itself with ``--record``. The checks whose figures depend on
the period (clone record, drain stage slacks, path classes, clock tree and
clock reports) read ``func`` with the 1.6 GHz constraints, and the power and
SRAM tables are written once for each grade.

Clone list
----------

``clones.csv`` is written by ``scripts/clone_record.tcl`` from the final
database, timed at the slow corner with the 1.6 GHz constraints on parasitics
that the script extracts. It lists the 273 broadcast registers that the clone
step considers (the array's 8 wave and 8 drain-select registers, 256 bias
registers and the array enable) and then each clone with its origin, master,
position, the number of loads it drives and its worst setup slack. The clone
step of the flow (``flow/clone.tcl``) splits the loads of a register whose
loads spread wider than 60 um, or 30 um where its paths are short of 50 ps,
and gives each group a copy placed at the group's centre. In the release 1.5
layout 61 clones serve all 16 wave and drain-select registers, 3 to 6 clones
each, and one bias register (``g_bias[7].row_bias_q[21]``) has one. The enable
has none.

Every clone has at least 13.3 ps of slack, but at 1.6 GHz three of the
listed registers are among the tightest paths of the block. The array enable
(``u_sequencer.array_enable_q``) has 0.7 ps, and the wave registers
``wave_q[1]`` and ``wave_q[3]`` have 2.1 and 5.6 ps. These figures rest on
the script's own extraction. Sign-off's worst setup slack at 1.6 GHz, on its
own parasitics, is 3.7 ps at an input port.

Drain stage slacks
------------------

``stage_slack.csv`` is written by ``scripts/stage_slack.tcl`` from the final
database in ``func`` at the slow corner, with the 1.6 GHz constraints and the
SS parasitics of the 1.6 GHz sign-off run. It takes the worst setup path that
ends in each of the six pipeline stages between a column's drain and the
activation macros, as the specification's drain latency table lists them, and
checks that the six worst slacks lie within 70 ps of each other. The release
1.5 layout gives 21.3, 11.7, 19.4, 10.7, 12.0 and 14.1 ps at 1.6 GHz, a
spread of 10.6 ps. The carry-propagate add of stage 4 has the least slack of
the six.

Path classes
------------

``path_classes.csv`` is written by ``scripts/path_classes.tcl`` from the final
database in ``func`` at the slow corner, with the 1.6 GHz constraints and the
SS parasitics of the 1.6 GHz sign-off run. It gives the worst setup path of
each class with its start and end: processing elements, drain and
requantizer, SRAM read data, SRAM address, data and enables, input ports,
output ports, clock gate enables, and the control logic (pool, sequencer,
feeders, intake, register block and APB bridge). A class without a timed path
fails the check. In the release 1.5 layout the processing elements have the
least slack (4.1 ps), then the control logic (4.5 ps). The SRAM read data
have 199.9 ps and the output ports 68.9 ps. The input class reads 8.0 ps on
the path into the skid buffer that sign-off reads at 3.7 ps.

Spare cells
-----------

``spare_cells.csv`` and ``spare_reach.csv`` are written by
``scripts/spare_check.tcl`` from the final database, the final netlist and the
plan that the spare stage wrote, and only when the check could read them. The
first has one row a cluster: region, centre, cells by kind, ties, and the
flip-flop's leaf buffer, clock gate, chain and position. The clock gate reads
``ungated`` for the 15 control clusters, whose flip-flops sit on ungated
leaves of ``clk``. The second gives the reach of the logic cells outside the
SRAM channels (count, worst distance, cells beyond 25 um), the spares by kind
within 15 um of the pool's control registers against what ECO 1 of release
1.2 would need, and the spares by kind within 25 um of each unit's cells. In
the release 1.5 layout the worst reach is 24.11 um over 68,840 cells.

Other tables
------------

* ``cells_added.csv`` (``scripts/cell_origin.tcl``): cells added and removed
  in each flow stage, by kind, against the synthesized netlist.
* ``cell_figures.csv`` (``scripts/cell_origin.tcl``): placed cells, hold
  buffers and those of them that drive only scan inputs, delay cells by the
  repair that placed them, flip-flops with a constant data input, and the
  spare cells and spare flip-flops counted apart, on the final database.
* ``power_groups.csv`` (``scripts/power_groups.tcl``): sign-off's power of
  each cell on the workload at TT at 1.485 GHz, summed by unit, hold buffers,
  delay cells, the clock network and the spare cells, which no unit row
  counts. Logic and clock draw 16.709 mW, the clock network 5.00 mW of it.
* ``power_groups_1600.csv``: the same from the 1.6 GHz sign-off run, where
  logic and clock draw 17.435 mW and the clock network 5.27 mW.
* ``clock_tree.csv`` (``scripts/clock_tree.tcl``): clock buffers by master and
  level, and insertion at SS and FF for each kind of clock sink, with the
  parasitics of the 1.6 GHz sign-off run.
* ``clock.func.slow.csv`` and the other three (``scripts/clock_report.tcl``):
  insertion, skew and slew of every clock sink in each mode and corner. The
  skew column spans every sink, the SRAM clock pins included, so it is not the
  register skew that the specification bounds.
* ``sram_power.csv`` (``scripts/sram_power.py``): each SRAM's Liberty power on
  the workload at 1.485 GHz and the 3 mW added to it, and the static drop of
  the worse rail.
* ``sram_power_1600.csv``: the same from the 1.6 GHz sign-off run, with
  3.24 mW added to each SRAM. The ``added_mw`` column prints it rounded to
  3.2, and ``counted_mw`` holds the sum with 3.24.
* ``signoff.csv``: the sign-off command's main figures, 20 for each
  configuration (``oatmeal_vqa`` and ``oatmeal_vqa_1600``), which a later run
  without ``--record`` compares within 2%.

Tables of the ECO layouts
-------------------------

``eco1/`` holds the same tables for release 1.2's ECO 1 layout, written from
that release's build (run r5, ``release_1_2.rst``): clone list, drain stage
slacks, clock reports in both modes at both corners, clock tree, power groups,
SRAM power, and the 86 cells that the ECO stage added. The head no longer
builds that layout, and release 1.2 builds from its own commit.

``eco2/`` holds the same tables for release 1.4's ECO 2 layout, written from
run r11's sign-off output and the ECO layout of that release
(``release_1_4.rst``): clone list, drain stage slacks, clock reports in both
modes at both corners, clock tree, power groups and SRAM power, and the spare
check's tables in ECO mode: the clusters (``spare_cells.csv``), the reach
over the spares left (``spare_reach.csv``) and the spares left by kind, in all
and for each unit, with those that the change used (``spares_left.csv``). The
head no longer builds that layout either, and release 1.4 builds from its
own commit.
