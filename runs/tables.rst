Recorded tables
===============

The tables in this folder are written by the project's scripts from the final
layout, in ``make signoff`` after the sign-off command, and each names its
generator in its first line. Those committed now come from the release run
(``release_1_0.rst``), apart from ``signoff.csv``, which the sign-off command
writes itself with ``--record``. The committed ``signoff.csv`` was written by
run f3 and again, byte for byte, by run r2 on the release commit.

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
copy placed at the group's centre. In the release layout 68 clones serve
all 16 wave and drain-select registers, from 3 to 7 copies each, and none of
the bias registers or the enable. The clones drive 17 to 149 loads. The worst
slack of any listed register is 36.8 ps, so the broadcast from the
sequencer into the array is not what limits the clock.

Drain stage slacks
------------------

``stage_slack.csv`` is written by ``scripts/stage_slack.tcl`` from the final
database in ``func`` at the slow corner, with the final sign-off run's SS
parasitics. It takes the worst setup path that ends in each of the six
pipeline stages between a column's drain and the activation macros, as the
specification's drain latency table lists them, and checks that the six worst
slacks lie within 70 ps of each other. The release layout gives 47.5, 53.2, 58.3, 40.3, 29.3 and 14.3 ps, a
spread of 44.0 ps. The last stage, from the requantizer's saturation
registers to the activation macros' write pins, holds the block's worst setup
path. The stages inside the requantizer (2 to 5) lie between 29.3 and 58.3 ps.

Other tables
------------

* ``cells_added.csv`` (``scripts/cell_origin.tcl``): cells added and removed
  in each flow stage, by kind, against the synthesized netlist.
* ``cell_figures.csv`` (``scripts/cell_origin.tcl``): placed cells, hold
  buffers and those of them that drive only scan inputs, delay cells by the
  repair that placed them, and flip-flops with a constant data input, on the
  final database.
* ``power_groups.csv`` (``scripts/power_groups.tcl``): sign-off's power of
  each cell on the workload at TT, summed by unit, hold buffers, delay cells
  and the clock network.
* ``clock_tree.csv`` (``scripts/clock_tree.tcl``): clock buffers by master and
  level, and insertion at SS and FF for each kind of clock sink, with the final
  sign-off run's parasitics.
* ``clock.func.slow.csv`` and the other three (``scripts/clock_report.tcl``):
  insertion, skew and slew of every clock sink in each mode and corner.
* ``sram_power.csv`` (``scripts/sram_power.py``): each SRAM's Liberty power on
  the workload and the 3 mW added to it.
* ``signoff.csv``: the sign-off command's main figures, which a later run
  without ``--record`` compares within 2%.

ECO 1 tables
------------

``eco1/`` holds the same tables for the ECO 1 layout, written by ``make
eco-project-checks`` from ``build/eco1/`` and the ECO's sign-off output (run
r5, ``release_1_2.rst``): clone list, drain stage slacks, clock reports in
both modes at both corners, clock tree, power groups and SRAM power. Beside
them, ``eco1/cells_added.csv`` lists the 86 cells that the ECO stage added,
with final master, place and the stage that added them (``make
eco-cell-record`` copies it from the list that ``flow/eco1_final.tcl``
writes). ``signoff.csv`` holds the ECO configuration's figures under the name
``oatmeal_vqa_eco1``, written by r5 with ``--record``.
