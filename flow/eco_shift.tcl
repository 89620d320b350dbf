source flow/settings.tcl
load_stage 5_2_detail_route $shift_sdc

# shift-mode hold on the extracted wires, scan input ports included; the functional mode does not time those paths
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min > $reports/5_3_eco_shift.txt

global_route -start_incremental
repair_hold $eco_shift_hold_margin

# the scan enable and scan mode trees are constant in both modes, so the timer gives them no slew until the case
# analysis on the test pins is lifted; sign-off reads their slew all the same
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports -slew_margin $eco_slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_shift_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min >> $reports/5_3_eco_shift.txt
save_stage 5_3_eco_shift
