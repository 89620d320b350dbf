# options of the layout tool's own, beyond OpenROAD's commands, read by flow/settings.tcl

# setup repair on the global routes: with any end failing, the tool otherwise sizes every cell for slack and area
# (9,078 cells, 2,474 of them up and 281 flip-flops to x4, for one failing end), which cost 0.2 mW of register
# power; -few_cells keeps the repair to the cells of failing paths
set route_setup_repair_options {-few_cells}
