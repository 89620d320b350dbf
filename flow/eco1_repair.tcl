source flow/settings.tcl
load_stage 7_1_eco
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_2_eco_before

# the ECO's cells as the edit stage listed them
set block [ord::get_db_block]
set added {}
foreach line [split [string trim [read [open $reports/eco1_cells.txt]]] \n] {
  lappend added [$block findInst [lindex $line 0]]
}
set added_cells [lmap inst $added { sta::db_to_sta_inst $inst }]
set original [lmap inst [$block getInsts] { if {[lsearch -exact $added $inst] >= 0} continue; set inst }]

# new cells are sized and buffered first, while every start cell keeps its master and place. the repairs aim at
# no margin, so that they take up only the ends that the ECO made late or early; the rest of the block keeps the
# margins that its own flow left
global_route -start_incremental
set_dont_touch [get_cells *]
unset_dont_touch $added_cells
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -hold_missed_only
set_dont_use $hold_cells
unset_dont_touch [get_cells *]

# then threshold swaps on any cell of a late path, which keep the footprint, the place and the wires
repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint

# legalization moves only cells that the repairs added or sized
set held {}
foreach inst $original {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend held $inst $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/7_2_eco_repair_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# cells that the repairs added, for the ECO's cell record
set out [open $reports/eco1_repair_cells.txt w]
foreach inst [$block getInsts] {
  if {[lsearch -exact $original $inst] < 0 && [lsearch -exact $added $inst] < 0} {
    puts $out [$inst getName]
  }
}
close $out

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_2_eco_repair
save_stage 7_2_eco_repair
