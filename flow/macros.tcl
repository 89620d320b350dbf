source flow/settings.tcl
load_stage 2_1_floorplan

set geometry [core_geometry]
dict with geometry {}
set quarter_width [expr {$notch_x - $x0}]
set quarter_height [expr {$notch_y - $y0}]
set placed {}

# lower-left corner, orientation N (pins west) or FN (pins east)
proc put {pattern x y orientation} {
  global placed
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get {N R0 FN MY} $orientation]
  $inst setPlacementStatus FIRM
  lappend placed [list [$inst getName] $x $y $orientation]
}

lassign [master_size [find_macro {u_act_mem\.u_side_a_0\.}]] act_width act_height
lassign [master_size [find_macro {u_intake\.u_queue_0\.}]] queue_width queue_height
lassign [master_size [find_macro {u_pool\.u_results\.}]] pool_width pool_height
set stack_gap [expr {2 * $macro_halo}]
set column_height [expr {2 * $act_height + $stack_gap}]

# northwest leg: three activation columns and the two queue macros against the notch, all flush with the north edge
set back_gap [expr {2 * $macro_halo}]
set channel [expr {($quarter_width - 3 * $act_width - 2 * $queue_width - $back_gap) / 3}]
if {$channel < $min_channel} {
  error [format "northwest leg channels of %.2f um are under %.1f um" $channel $min_channel]
}
set upper [expr {$y1 - $act_height}]
set lower [expr {$y1 - $column_height}]
set x $x0
put {u_act_mem\.u_side_a_0\.} $x $upper FN
put {u_act_mem\.u_side_a_1\.} $x $lower FN
set x [expr {$x + $act_width + $channel}]
put {u_act_mem\.u_side_a_2\.} $x $upper N
put {u_act_mem\.u_side_a_3\.} $x $lower N
set x [expr {$x + $act_width + $channel}]
put {u_act_mem\.u_side_b_0\.} $x $upper N
put {u_act_mem\.u_side_b_1\.} $x $lower N
set x [expr {$x + $act_width + $back_gap}]
put {u_intake\.u_queue_0\.} $x [expr {$y1 - $queue_height}] FN
set x [expr {$notch_x - $queue_width}]
put {u_intake\.u_queue_1\.} $x [expr {$y1 - $queue_height}] N

# southwest quarter: two activation macros on the west edge beside the array, pins east
set top [expr {$notch_y - ($quarter_height - $column_height) / 2}]
put {u_act_mem\.u_side_b_2\.} $x0 [expr {$top - $act_height}] FN
put {u_act_mem\.u_side_b_3\.} $x0 [expr {$top - $column_height}] FN

# southeast leg: weight macros in two facing columns at the east edge, flush with the notch
set weight_channel [expr {max($min_channel, 2 * $channel)}]
set x [expr {$x1 - 2 * $act_width - $weight_channel}]
put {u_weight_mem\.u_bank_0\.} $x [expr {$notch_y - $act_height}] FN
put {u_weight_mem\.u_bank_1\.} $x [expr {$notch_y - $column_height}] FN
set x [expr {$x1 - $act_width}]
put {u_weight_mem\.u_bank_2\.} $x [expr {$notch_y - $act_height}] N
put {u_weight_mem\.u_bank_3\.} $x [expr {$notch_y - $column_height}] N

# results macro on the south edge beside the score pins, pins west towards the pool
set x [expr {$x1 - 3 * $act_width - $weight_channel - $channel}]
put {u_pool\.u_results\.} $x $y0 N

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    puts "unplaced macro [$inst getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced macros have no slot"
}

set out [open $reports/2_2_macros.txt w]
puts $out [format "channels %.2f um in the northwest leg, %.2f um between the weight columns" $channel $weight_channel]
foreach row $placed {
  puts $out [format "%-36s %9.3f %9.3f %s" {*}$row]
}
close $out

save_stage 2_2_macros
