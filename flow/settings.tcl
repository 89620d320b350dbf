set design oatmeal_vqa
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
# the layout is built for the 1.6 GHz grade; the 1.485 GHz grade reads it with its own constraints
set func_sdc constraints/oatmeal_vqa_1600.func.sdc
set base_func_sdc constraints/oatmeal_vqa.func.sdc
source tools/layout_options.tcl
set shift_sdc constraints/oatmeal_vqa.shift.sdc

# libraries
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set corner_tags {slow SS fast FF}

# barred cells
# weak x1p and xp cells ease routing; flip-flops without a scan twin, latches, clock gates and clock inverters are
# never added by the flow
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG* CKINVDC*}
# the delay cells are freed for hold repair alone, where they take less area than buffers; port buffering and
# the slew, load and setup repairs use buffers
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
# the outline frozen at rtl freeze: die box, inner corner of the notch and core inset
set outline_die_width 246.240
set outline_die_height 209.520
set outline_notch_x 125.280
set outline_notch_y 106.920
set core_margin 2.16
set min_feeder_strip 12.0
set macro_halo 2.0
set min_channel 5.0

# pins
set pin_layer_vertical M5
set pin_layer_horizontal_notch M6
set pin_corner_clearance 10.0
set pin_depth 0.4
set notch_pin_inset 0.1

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# m5 straps at 2.7 um: at 5.4 um the array region dropped 5% on VDD at the placement
set grid_m5_width 0.12
set grid_m5_spacing 0.072
set grid_m5_pitch 2.7
set grid_m5_offset 0.3
set grid_top_width 2.0
set grid_top_spacing 1.0
set grid_top_pitch 6.0
set grid_top_offset 1.0
set grid_stack_cut_pitch {0.078 0.078}
set grid_top_cut_pitch {0.114 0.114}
# the m6 and m7 pads of the m5 to m8 stacks stand across their layer's direction: six rows keep them under the 0.64 um maximum width
set grid_stack_max_rows 6

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# placement
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_max_skew 30
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# leaf clusters are driven by x8 buffers, which draw about 60% of the x12f's internal power at these loads, and a
# register clock slew of up to 75 ps lets each of them take more sinks. On one placement, with the compute and
# drain gates paired, the tree took 1,108 buffers at 60 ps, 1,035 at 70 ps and 781 at 75 ps; at 80 ps it took 961
# with 38 ps of skew. x10 leaves at 70 ps took 942, but the clock network then drew 6.28 mW against 5.15
set clock_leaf_buffer BUFx8_ASAP7_75t_R
set clock_max_slew 75
set macro_clock_gate ICGx5_ASAP7_75t_R

# repair
set setup_margin 15
set hold_margin 5
# extraction took up to 14 ps of hold from the sram inputs after global routing, which the routed repairs mend where
# it misses; a larger margin here padded the input ports, whose setup at 625 ps has no room for it
set route_hold_margin 5
# percent of the slew and load limits kept in hand from global routing on
set route_slew_margin 10
# the routed-database repairs time what sign-off extracts; functional hold is only mended where it misses, while
# shift hold from the scan input ports keeps a margin, because sign-off read up to 5 ps less there at the fast corner
set eco_slew_margin 5
set eco_hold_margin 0
set eco_shift_hold_margin 5
# the last rerouting moves setup by a few ps, and nothing after it can mend setup
set eco_setup_margin 5
# port paths: on one layout sign-off's timer read the slowest input path, through the port's delay cell and a long
# wire, 11.6 ps below the flow's after routing, 4.3 ps of it in the latency of the register that the port budgets
# follow, where register-to-register paths agreed within a few ps. The routed repairs and the threshold stage
# therefore time every late port budget this much tighter
set eco_port_margin 12

# filler
set fill_masters {}
foreach tag $vt_tags {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${master}_ASAP7_75t_$tag
  }
}

proc read_libraries {} {
  global platform vt_tags vt_names macro_masters corner_tags
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach vt $vt_names {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_views {} {
  global platform vt_tags macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

proc set_wire_values {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc load_stage {stage {sdc ""}} {
  global results dont_use func_sdc signal_layers clock_layers
  if {$sdc eq ""} {
    set sdc $func_sdc
  }
  set_thread_count $::env(THREADS)
  read_libraries
  read_db $results/$stage.odb
  if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  set_wire_values
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# spare flip-flops keep dont_touch, which holds every repair, resize and swap off them, except while the clock
# tree builder, the chain restitch and hold repair connect them; the spare check proves place and master after
proc spare_flops_touch {touch} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $touch
    }
  }
}

proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  spare_flops_touch 0
  repair_timing -hold -hold_margin $margin
  spare_flops_touch 1
  set_dont_use $::hold_cells
}

# every late input and output delay of the current constraints grows by margin; the constraints are written out
# and their late port delays read back, so that each keeps its clock and reference pin
proc tighten_port_budgets {margin} {
  global results
  set file $results/port_budgets.sdc
  write_sdc $file
  set in [open $file]
  set text [read $in]
  close $in
  file delete $file
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay (\S+) (.* -max .*)$} $line -> kind value rest]} continue
    eval [list set_${kind}_delay [expr {$value + $margin}]] $rest
    incr count
  }
  if {$count == 0} {
    error "no late port delay found to tighten"
  }
  puts "late port budgets tightened by $margin ps: $count port delays"
}

proc save_stage {stage {with_def 0}} {
  global results
  write_db $results/$stage.odb
  if {$with_def} {
    write_def $results/$stage.def
  }
}

proc report_stage {stage} {
  global reports
  report_worst_slack -max > $reports/$stage.wns.txt
  report_wns >> $reports/$stage.wns.txt
  report_tns >> $reports/$stage.wns.txt
  report_worst_slack -min >> $reports/$stage.wns.txt
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/$stage.setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/$stage.hold_paths.txt
  report_design_area > $reports/$stage.area.txt
  report_threshold_share $reports/$stage.vt.txt
}

# the specification caps SLVT at 28% of cells; fill, taps and macros are not counted
proc report_threshold_share {file} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set out [open $file w]
  puts $out [format "cells %d slvt %d share %.1f%%" $cells $slvt $share]
  close $out
  puts [format "SLVT share %.1f%% of %d cells" $share $cells]
  return $share
}

# core corners and quarter sizes in microns, from the core's bounding box
proc core_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set die [$block getDieArea]
  return [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 \
    notch_x [expr {($x0 + $x1) / 2}] notch_y [expr {($y0 + $y1) / 2}] \
    die_x1 [expr {double([$die xMax]) / $dbu}] die_y1 [expr {double([$die yMax]) / $dbu}]]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# static drop with the bumps that sign-off feeds the grid from; the platform leaves m8 and m9 without resistance
proc report_ir {stage} {
  global reports results
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set config [read [open signoff/oatmeal_vqa.toml]]
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $config -> points]} {
      error "no sources for $net in the sign-off configuration"
    }
    set file $results/$stage.$net.vsrc
    set out [open $file w]
    foreach {layer x y} [regsub -all {[][",]} $points " "] {
      puts $out "$x, $y, 1.6, [expr {$net eq "VDD" ? 0.63 : 0.0}]"
    }
    close $out
    analyze_power_grid -net $net -corner slow -vsrc $file -error_file $reports/$stage.ir.$net.errors.txt
  }
}
