source flow/settings.tcl
source flow/scan.tcl
load_stage 2_5_grid

# port buffers; the test pins are under case analysis, which the port buffering passes over
buffer_ports
foreach port {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
}

# a first placement orders the scan chains by location
global_placement -density $place_density
stitch_scan_chains

global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place
report_stage 3_1_global_place
save_stage 3_1_global_place
