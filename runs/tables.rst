Recorded tables
===============

The tables in this folder are written by the project's scripts from the final
layout, in ``make signoff`` after the sign-off command, and each names its
generator in its first line. Those committed now come from record run r9 on
the release 1.3 layout (``release_1_3.rst``), and so does ``signoff.csv``,
which the sign-off command writes itself with ``--record``.

Clone list
----------

``clones.csv`` is written by ``scripts/clone_record.tcl`` from the final
database, timed at the slow corner on parasitics that the script extracts. It
lists the 273 broadcast registers that the clone step considers (the
array's 8 wave and 8 drain-select registers, 256 bias registers and the array
enable) and then each clone with its origin, master, position, the number of
loads it drives and its worst setup slack. The clone step of the flow
(``flow/clone.tcl``) splits the loads of a register whose loads spread wider
than 60 um, or 30 um where its paths are short of 50 ps, and gives each group a
copy placed at the group's centre. In the release 1.3 layout 51 clones serve
all 16 wave and drain-select registers, 2 to 4 clones each, and none of the
bias registers or the enable. The worst slack of any listed register is
11.9 ps, above the block's worst of 4.7 ps, so the broadcast from the
sequencer into the array is not what limits the clock.

Drain stage slacks
------------------

``stage_slack.csv`` is written by ``scripts/stage_slack.tcl`` from the final
database in ``func`` at the slow corner, with the final sign-off run's SS
parasitics. It takes the worst setup path that ends in each of the six
pipeline stages between a column's drain and the activation macros, as the
specification's drain latency table lists them, and checks that the six worst
slacks lie within 70 ps of each other. The release 1.3 layout gives 40.5,
16.7, 37.6, 14.0, 14.4 and 9.9 ps, a spread of 30.6 ps. The last stage, from
the requantizer's saturation registers to the activation macros' write pins,
has the least slack of the six.

Spare cells
-----------

``spare_cells.csv`` and ``spare_reach.csv`` are written by
``scripts/spare_check.tcl`` from the final database, the final netlist and the
plan that the spare stage wrote, and only when the check could read them. The
first has one row a cluster: region, centre, cells by kind, ties, and the
flip-flop's leaf buffer, clock gate, chain and position. The second gives the
reach of the logic cells outside the SRAM channels (count, worst distance,
cells beyond 25 um), the spares by kind within 15 um of the pool's control
registers against what ECO 1 of release 1.2 would need, and the spares by
kind within 25 um of each unit's cells.

Other tables
------------

* ``cells_added.csv`` (``scripts/cell_origin.tcl``): cells added and removed
  in each flow stage, by kind, against the synthesized netlist.
* ``cell_figures.csv`` (``scripts/cell_origin.tcl``): placed cells, hold
  buffers and those of them that drive only scan inputs, delay cells by the
  repair that placed them, flip-flops with a constant data input, and the
  spare cells and spare flip-flops counted apart, on the final database.
* ``power_groups.csv`` (``scripts/power_groups.tcl``): sign-off's power of
  each cell on the workload at TT, summed by unit, hold buffers, delay cells,
  the clock network and the spare cells, which no unit row counts.
* ``clock_tree.csv`` (``scripts/clock_tree.tcl``): clock buffers by master and
  level, and insertion at SS and FF for each kind of clock sink, with the final
  sign-off run's parasitics.
* ``clock.func.slow.csv`` and the other three (``scripts/clock_report.tcl``):
  insertion, skew and slew of every clock sink in each mode and corner.
* ``sram_power.csv`` (``scripts/sram_power.py``): each SRAM's Liberty power on
  the workload and the 3 mW added to it.
* ``signoff.csv``: the sign-off command's main figures, which a later run
  without ``--record`` compares within 2%.

Release 1.2 tables
------------------

``eco1/`` holds the same tables for release 1.2's ECO 1 layout, written from
that release's build (run r5, ``release_1_2.rst``): clone list, drain stage
slacks, clock reports in both modes at both corners, clock tree, power groups,
SRAM power, and the 86 cells that the ECO stage added. The head no longer
builds that layout; release 1.2 builds from its own commit.

``eco2/`` holds the same tables for release 1.4's ECO 2 layout, written by
``make eco-project-checks`` from run r11's sign-off output and the layout that
``make eco`` builds: clone list, drain stage slacks, clock reports in both
modes at both corners, clock tree, power groups and SRAM power, and the spare
check's tables in ECO mode: the clusters (``spare_cells.csv``), the reach
over the spares left (``spare_reach.csv``) and the spares left by kind, in all
and for each unit, with those that the change used (``spares_left.csv``).
