source flow/settings.tcl
source flow/scan.tcl

set_thread_count $::env(THREADS)
read_views
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc
set_wire_values

# scan flip-flops in place of the plain ones, before sizing, because they are larger
replace_scan_flops

# areas for the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set sizes [$master getName] [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# the frozen outline; each leg of the core is a quarter, and the northeast quarter is the notch
set margin $core_margin
set die_width $outline_die_width
set die_height $outline_die_height
set notch_x $outline_notch_x
set notch_y $outline_notch_y
set quarter_width [expr {$notch_x - 2 * $margin}]
set quarter_height [expr {$notch_y - 2 * $margin}]
if {abs($die_width - 2 * $margin - 2 * $quarter_width) > 1e-6 || abs($die_height - 2 * $margin - 2 * $quarter_height) > 1e-6} {
  error "the notch corner does not split the core into equal quarters"
}
set columns [expr {$quarter_width / $site_width}]
set rows [expr {$quarter_height / $row_height}]
if {abs($columns - round($columns)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error [format "quarter of %.3f x %.3f um is off the %.3f x %.3f um site grid" $quarter_width $quarter_height $site_width $row_height]
}

# the northwest leg holds three columns of two activation macros and the two queue macros
lassign [dict get $sizes fakeram_256x64] act_width act_height
lassign [dict get $sizes fakeram_256x128] queue_width queue_height
set min_quarter_width [expr {3 * $act_width + 2 * $queue_width + 2 * $macro_halo + 3 * $min_channel}]
set min_quarter_height [expr {max(2 * $act_height + 2 * $macro_halo, $queue_height) + $min_feeder_strip}]
if {$quarter_width < $min_quarter_width || $quarter_height < $min_quarter_height} {
  error [format "quarter of %.3f x %.3f um holds no northwest leg of %.3f x %.3f um" $quarter_width $quarter_height $min_quarter_width $min_quarter_height]
}

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $margin $margin \
  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
# the die itself is an l-shaped polygon, so the notch holds no rows, wires or pins and the outline is what integration sees
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set out [open $reports/2_1_floorplan.txt w]
set core_area [expr {3 * $quarter_width * $quarter_height}]
puts $out [format "die %.3f x %.3f um, notch from x %.3f and y %.3f, core %.2f um inside" $die_width $die_height $notch_x $notch_y $margin]
puts $out [format "core %.1f um2 as three quarters of %.3f x %.3f um" $core_area $quarter_width $quarter_height]
puts $out [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $out [format "starting utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $out

save_stage 2_1_floorplan
