source flow/settings.tcl
load_stage 4_1_cts $shift_sdc

# scan shift paths are only timed in the shift mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose
report_worst_slack -min > $reports/4_2_shift_hold.txt
save_stage 4_2_shift_hold
