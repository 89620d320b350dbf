source flow/settings.tcl
load_stage 4_2_shift_hold

set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion

# slew and load again on the routed wires, because the placement estimate missed long rebuffered nets and the scan enable tree
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_repair_options
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
