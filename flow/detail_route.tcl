source flow/settings.tcl
load_stage 5_1_global_route

set_propagated_clock [all_clocks]
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

save_stage 5_2_detail_route 1
