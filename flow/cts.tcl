source flow/settings.tcl
source flow/scan.tcl
load_stage 3_4_clone

# each sram clock gate drives its macro's clock pin alone, and at x2 that pin read 150 to 215 ps of slew at the slow
# corner: the gate is made the strongest of its kind and stands beside the pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked by a clock gate of its own"
  }
  replace_cell [get_cells [$gate getName]] [get_lib_cells */$macro_clock_gate]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  set offset [expr {round($macro_halo * $dbu)}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset - $width}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $gate setLocation $x $y
}
detailed_placement

# the sram clock pins leave their gates while the tree is built, so the tree builder does not give them a macro tree of their own
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend held [list $pin [$pin getNet]]
  $pin disconnect
}

spare_flops_touch 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

foreach item $held {
  lassign $item pin net
  $pin connect $net
}

order_scan_chains_by_clock
spare_flops_touch 1

# port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_1_cts.skew.txt
report_clock_latency > $reports/4_1_cts.latency.txt

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
