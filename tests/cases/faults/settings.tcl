source flow/settings.tcl

# a wider die in the settings and signals on the supply layers
set outline_die_width 250.0
set signal_layers M2-M8
