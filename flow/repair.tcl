source flow/settings.tcl
load_stage 3_2_spares

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_repair
report_ir 3_3_repair
save_stage 3_3_repair 1
