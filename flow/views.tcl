source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $results/6_final.odb

set views $results/views
file mkdir $views
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# netlist; the constraints follow with each corner's timing views
write_verilog $views/$design.v

# outline and ports as the database has them, for the checks of every view
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
  lmap value $point { expr {double($value) / $dbu} }
}]
set out [open $results/views_reference.txt w]
puts $out [list outline [concat {*}$outline]]
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $out [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort -unique $layers]]
}
close $out

# abstract with every used layer blocked over the bounding box
set draft $results/views_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set in [open $draft]
set lines [split [read $in] \n]
close $in
set obs_at [lsearch -exact $lines "  OBS"]
if {$obs_at < 0} {
  error "the abstract has no obstruction section"
}
set blocked {}
foreach line [lrange $lines $obs_at end] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lappend blocked $layer
  }
}

# the outline cut into horizontal slabs, so the notch stays open
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend edges [concat $point $next]
}
set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set slabs {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend slabs [list $left $low $right $high]
  }
}

# rectangles minus cuts, column by column between the cuts' x edges
proc subtract {rects cuts} {
  set result {}
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    set inside {}
    set xs [list $rx0 $rx1]
    foreach cut $cuts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx1 <= $rx0 || $cx0 >= $rx1 || $cy1 <= $ry0 || $cy0 >= $ry1} continue
      set cut [list [expr {max($cx0, $rx0)}] [expr {max($cy0, $ry0)}] [expr {min($cx1, $rx1)}] [expr {min($cy1, $ry1)}]]
      lappend inside $cut
      lappend xs [lindex $cut 0] [lindex $cut 2]
    }
    set xs [lsort -integer -unique $xs]
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
      set spans {}
      foreach cut $inside {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 <= $xa && $cx1 >= $xb} {
          lappend spans [list $cy0 $cy1]
        }
      }
      set y $ry0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span cy0 cy1
        if {$cy0 > $y} {
          lappend result [list $xa $y $xb $cy0]
        }
        set y [expr {max($y, $cy1)}]
      }
      if {$y < $ry1} {
        lappend result [list $xa $y $xb $ry1]
      }
    }
  }
  return $result
}

# pin cuts: each pin shape with its layer's spacing around it, and a signal pin's cut runs
# out to the nearest outline edge, because the notch pins stand a little inside the die
set cuts {}
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set x0 [expr {[$box xMin] - $space}]
      set y0 [expr {[$box yMin] - $space}]
      set x1 [expr {[$box xMax] + $space}]
      set y1 [expr {[$box yMax] + $space}]
      if {$signal} {
        set best {}
        foreach edge $edges {
          lassign $edge ex0 ey0 ex1 ey1
          if {$ex0 == $ex1 && [$box yMin] >= min($ey0, $ey1) && [$box yMax] <= max($ey0, $ey1)} {
            if {$ex0 >= [$box xMax]} {
              lappend best [list [expr {$ex0 - [$box xMax]}] x1 $ex0]
            } elseif {$ex0 <= [$box xMin]} {
              lappend best [list [expr {[$box xMin] - $ex0}] x0 $ex0]
            }
          } elseif {$ey0 == $ey1 && [$box xMin] >= min($ex0, $ex1) && [$box xMax] <= max($ex0, $ex1)} {
            if {$ey0 >= [$box yMax]} {
              lappend best [list [expr {$ey0 - [$box yMax]}] y1 $ey0]
            } elseif {$ey0 <= [$box yMin]} {
              lappend best [list [expr {[$box yMin] - $ey0}] y0 $ey0]
            }
          }
        }
        if {![llength $best]} {
          error "pin [$bterm getName] faces no outline edge"
        }
        lassign [lindex [lsort -integer -index 0 $best] 0] gap side edge_position
        set $side $edge_position
      }
      dict lappend cuts [$layer getName] [list $x0 $y0 $x1 $y1]
    }
  }
}

# layers above the supply pins stay open, so that the chip's bumps can land on the straps
set top_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {!$top_level} {
  error "the supply nets have no pins"
}
set out [open $views/$design.lef w]
puts $out [join [lrange $lines 0 $obs_at] \n]
foreach name $blocked {
  set layer [$tech findLayer $name]
  if {[$layer getRoutingLevel] > $top_level} continue
  set layer_cuts [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
  puts $out "    LAYER $name ;"
  foreach rect [subtract $slabs $layer_cuts] {
    puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {double($value) / $dbu} }]]
  }
}
puts $out "  END\nEND $design\nEND LIBRARY"
close $out
file delete $draft
puts "views: abstract and netlist in $views"
