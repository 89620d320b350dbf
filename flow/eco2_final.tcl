source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries
read_views
read_def $results/7_3_eco_splice.def

write_def $results/6_final.def
write_verilog $results/6_final.v
write_db $results/6_final.odb

# timing of the layout on extracted wires, and of every path through the change's spares
set used {}
set in [open $reports/eco2_spares_used.csv]
foreach line [split [read $in] \n] {
  if {[regexp {^(spare[0-9]+_[a-z0-9]+_[0-9]+),} $line -> name]} {
    lappend used $name
  }
}
close $in
if {![llength $used]} {
  error "no used spare listed in $reports/eco2_spares_used.csv"
}

set clock_tree_built 1
read_sdc $func_sdc
set_wire_values
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_3_eco_final
report_checks -path_delay max -corner slow -through [get_cells $used] -group_path_count 10 \
  -format full_clock_expanded > $reports/7_3_eco_final.change_setup.txt
report_checks -path_delay min -corner fast -through [get_cells $used] -group_path_count 10 \
  -format full_clock_expanded > $reports/7_3_eco_final.change_hold.txt
