source flow/settings.tcl
load_stage 5_5_threshold

filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 6_1_fill
