source flow/settings.tcl

# a looser floorplan and signals on the supply layers
set utilization 0.70
set signal_layers M2-M8
