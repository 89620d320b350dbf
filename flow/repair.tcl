source flow/settings.tcl
load_stage 3_1_global_place

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_repair
report_ir 3_2_repair
save_stage 3_2_repair 1
