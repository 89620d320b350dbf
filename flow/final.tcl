source flow/settings.tcl
load_stage 6_1_fill

# the database and the def are written before extraction, which drops the router's patches
write_def $results/6_final.def
write_verilog $results/6_final.v
write_db $results/6_final.odb

set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final
report_ir 6_final
