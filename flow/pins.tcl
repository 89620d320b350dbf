source flow/settings.tcl
load_stage 2_2_macros

set geometry [core_geometry]
dict with geometry {}
set die_notch_x [expr {$notch_x + $core_margin}]
set die_notch_y [expr {$notch_y + $core_margin}]

# evenly spread along one straight stretch of the die edge, each pin on a routing track; inward is +1 or -1 across the edge
proc spread {ports layer from to edge inward axis {inset 0}} {
  global pin_depth
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [expr {double([lindex $tracks 0]) / $dbu}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  set across [expr {$edge + $inward * ($inset + $pin_depth / 2)}]
  foreach port $ports {
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    if {$axis eq "x"} {
      place_pin -pin_name $port -layer $layer -location [list $position $across] -pin_size [list $width $pin_depth]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $across $position] -pin_size [list $pin_depth $width]
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# patch stream on the notch's two inner edges, low half on the west-facing edge
# the router marks pins that touch an inner edge of the die, so these stand a little inside it
set west_facing [concat [list patch_tvalid patch_tready] [bus patch_tdata 64]]
set south_facing [concat [lrange [bus patch_tdata 128] 64 end] [list patch_tlast]]
spread $west_facing $pin_layer_horizontal_notch \
  [expr {$die_notch_y + $pin_corner_clearance}] [expr {$die_y1 - $pin_corner_clearance}] $die_notch_x -1 y $notch_pin_inset
spread $south_facing $pin_layer_vertical \
  [expr {$die_notch_x + $pin_corner_clearance}] [expr {$die_x1 - $pin_corner_clearance}] $die_notch_y -1 x $notch_pin_inset

# south edge from west to east: scan, apb, clocks and resets, score stream
set scan [concat [list scan_mode scan_en] [bus scan_in 16] [bus scan_out 16]]
set apb [concat [bus apb_paddr 16] [list apb_psel apb_penable apb_pwrite apb_pready apb_pslverr] [bus apb_pwdata 32] [bus apb_prdata 32]]
set clocks {presetn pclk clk rst_n}
set score [concat [list score_tvalid score_tready] [bus score_tdata 64]]
set south [concat $scan $apb $clocks $score]
spread $south $pin_layer_vertical $pin_corner_clearance [expr {$die_x1 - $pin_corner_clearance}] 0 1 x

set missing 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    puts "port [$bterm getName] has no pin"
    incr missing
  }
}
if {$missing} {
  error "$missing ports have no pin"
}

save_stage 2_3_pins
