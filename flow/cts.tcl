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

# a clock gate is clocked well before the registers it drives, so an enable from an input port has the port budget
# less that lead: at 625 ps the intake's and the pool's gates missed by up to 11 ps at the rvt gate's 60 ps setup.
# Port-fed gates take the slvt twin, whose setup is about 35 ps
set port_gates 0
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn scan_en scan_mode} && ![string match scan_in* [get_full_name $port]]} {
    dict set data_inputs [get_full_name $port] 1
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base]} continue
  foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm ENA]] -flat -startpoints_only] {
    if {[dict exists $data_inputs [get_full_name $start]]} {
      replace_cell [sta::db_to_sta_inst $inst] [get_lib_cells */${base}SL]
      incr port_gates
      break
    }
  }
}
puts "clock gates fed from input ports moved to slvt: $port_gates"
detailed_placement

# the sram clock pins leave their gates while the tree is built, so the tree builder does not give them a macro tree of their own
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend held [list $pin [$pin getNet]]
  $pin disconnect
}

# each processing element has two clock gates, one for its operands, product and accumulator and one for its
# drain register, which copies the accumulator through one inverter. Placed apart, the two gates fell under
# different branches of the tree, and the copy's launch and capture clocks then shared only the trunk: the 5%
# derates on the rest of both branches took about 15 ps from a hold slack of about 30, and hold repair padded
# about half of the 2,048 drain inputs. The drain gate now stands beside the compute gate, so the tree builder
# puts both on one leaf and the copy's clocks part only below the gates
set gate_pairs 0
set compute_gates [dict create]
set drain_gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_pe)\.u_(compute|drain)_gate\.u_cell$} [$inst getName] -> element kind]} {
    dict set ${kind}_gates $element $inst
  }
}
if {[dict size $compute_gates] == 0 || [lsort [dict keys $compute_gates]] ne [lsort [dict keys $drain_gates]]} {
  error "the processing elements' compute and drain clock gates do not pair up"
}
dict for {element compute} $compute_gates {
  lassign [$compute getLocation] x y
  [dict get $drain_gates $element] setLocation [expr {$x + [[$compute getMaster] getWidth]}] $y
  incr gate_pairs
}
detailed_placement
puts "clock gates paired beside their processing elements' compute gates: $gate_pairs"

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
