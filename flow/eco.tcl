source flow/settings.tcl
source flow/drain_balance.tcl
load_stage 5_3_eco_shift

set_propagated_clock [all_clocks]
proc extract {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
extract
report_stage 5_4_eco_before

# slew, setup and hold on the extracted wires; new and resized cells are rerouted
global_route -start_incremental
repair_design -case_ports -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# drain stages brought within the window by threshold swaps, which leave the wires as they are
extract
file delete $reports/5_4_eco.drain.txt
balance_drain_stages $reports/5_4_eco.drain.txt

report_stage 5_4_eco
save_stage 5_4_eco 1
