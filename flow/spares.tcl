# spare cells for later metal-only changes: clusters of tied-off gates and one scan flip-flop on a regular grid
# over the standard-cell area, more clusters beside the control logic, each placed and fixed where it is inserted
source flow/settings.tcl
source flow/spare_rules.tcl
source flow/scan.tcl
load_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    error "[$inst getName] exists before the spare cells are inserted"
  }
}

# rows by their lower edge, each a list of segments {x0 x1 orient site_width}
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottoms [lsort -integer [dict keys $rows]]

# taken intervals on each row: fixed cells (taps and end caps) and the spares as they are placed
set taken {}
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  foreach y $row_bottoms {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# keep-outs: each macro with its halo, and the band along its pin edge where its hold buffers go
set keepouts [spare_keepouts $block]
set channels [spare_channels $block]

proc free_span {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows $y] {
    lassign $segment s0 s1
    if {$x0 >= $s0 && $x1 <= $s1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach interval [dict get $::taken $y] {
      lassign $interval t0 t1
      if {$x0 < $t1 && $x1 > $t0} {
        return 0
      }
    }
  }
  set y1 [expr {$y + $::row_height}]
  foreach box $::keepouts {
    lassign $box k0 k1 k2 k3
    if {$x0 < $k2 && $x1 > $k0 && $y < $k3 && $y1 > $k1} {
      return 0
    }
  }
  return 1
}

proc row_segment {y x} {
  foreach segment [dict get $::rows $y] {
    lassign $segment s0 s1
    if {$x >= $s0 && $x < $s1} {
      return $segment
    }
  }
  return ""
}

# the cluster's cells in two rows of about equal width, the flip-flop and the ties in the lower one
set cluster_cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind $index ${master}_ASAP7_75t_$spare_vt]
  }
}
set lower [list [list flop 0 ${spare_flop}_ASAP7_75t_$spare_vt] [list tie_hi 0 ${spare_tie_hi}_ASAP7_75t_$spare_vt] \
  [list tie_lo 0 ${spare_tie_lo}_ASAP7_75t_$spare_vt]]
set upper {}
proc width_of {cells} {
  set width 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster [lindex $cell 2]]
    if {$master eq "NULL"} {
      error "no master [lindex $cell 2]"
    }
    incr width [$master getWidth]
  }
  return $width
}
foreach cell $cluster_cells {
  if {[width_of $lower] <= [width_of $upper]} {
    lappend lower $cell
  } else {
    lappend upper $cell
  }
}
set lower_width [width_of $lower]
set upper_width [width_of $upper]
set cluster_width [expr {max($lower_width, $upper_width)}]

# the nearest place to (tx, ty) where both rows of a cluster fit, searched outward within the search radius
proc find_place {tx ty} {
  set best ""
  set best_distance -1
  set reach [dbu $::spare_search]
  set half [expr {$::cluster_width / 2}]
  foreach y $::row_bottoms {
    set dy [expr {abs($y + $::row_height - $ty)}]
    if {$dy > $reach || ![dict exists $::rows [expr {$y + $::row_height}]]} continue
    set y_upper [expr {$y + $::row_height}]
    foreach segment [dict get $::rows $y] {
      lassign $segment s0 s1 orient site
      set first [expr {max($s0, $tx - $reach - $half)}]
      set first [expr {$s0 + (($first - $s0 + $site - 1) / $site) * $site}]
      set last [expr {min($s1 - $::cluster_width, $tx + $reach - $half)}]
      for {set x $first} {$x <= $last} {incr x [expr {4 * $site}]} {
        set distance [expr {abs($x + $half - $tx) + $dy}]
        if {$best_distance >= 0 && $distance >= $best_distance} continue
        if {![free_span $y $x [expr {$x + $::lower_width}]]} continue
        if {![free_span $y_upper $x [expr {$x + $::upper_width}]]} continue
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# each grid or coverage spare flip-flop takes the clock gate of the nearest gated register, as nearly every register of the
# design does; spare sinks on the ungated root grew the clk tree by about 250 buffers at the tree stage. The
# flip-flops of the control clusters go on the ungated clk net instead, because a register that a late change
# adds to control logic must load in every cycle, as CONTROL.WEIGHTED_ONLY did
set clk_net [[$block findBTerm clk] getNet]
set gated_registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $clk_net} continue
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [scan_clock_source [$inst findITerm CLK]] ne "clk"} continue
  set box [$inst getBBox]
  lappend gated_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
proc nearest_gated_clock {x y} {
  set best ""
  set best_distance -1
  foreach register $::gated_registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
# the scan enable port buffer's own net, which repair buffers further like the rest of the tree
set enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm Y] getNet]
  }
}
if {![llength $gated_registers] || $enable_net eq "" || $enable_net eq "NULL"} {
  error "no gated register or scan enable net to connect the spare flip-flops to"
}

# one cluster: cells placed, fixed and kept from repair; gate inputs on the cluster's ties, outputs open
set plan [open $reports/3_2_spares.csv w]
puts $plan "# generated by flow/spares.tcl: every spare cell as inserted, with its cluster, region, kind, master and place in um"
puts $plan "cluster,region,instance,kind,master,x,y,orient"
set cluster_count 0
set cluster_places {}
proc add_cluster {region tx ty} {
  global block db plan cluster_count lower upper row_height clk_net enable_net
  set place [find_place $tx $ty]
  if {$place eq ""} {
    return ""
  }
  lassign $place x y
  set name spare$cluster_count
  incr cluster_count
  set hi [odb::dbNet_create $block ${name}_tie_hi]
  set lo [odb::dbNet_create $block ${name}_tie_lo]
  set gate_index 0
  foreach {cells row_y} [list $lower $y $upper [expr {$y + $row_height}]] {
    lassign [row_segment $row_y $x] s0 s1 orient
    set cx $x
    foreach cell $cells {
      lassign $cell kind index master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      take $row_y $cx [expr {$cx + [$master getWidth]}]
      switch $kind {
        tie_hi { [$inst findITerm H] connect $hi }
        tie_lo { [$inst findITerm L] connect $lo }
        flop {
          [$inst findITerm D] connect $lo
          if {$region in $::spare_ungated_regions} {
            [$inst findITerm CLK] connect $clk_net
          } else {
            [$inst findITerm CLK] connect [nearest_gated_clock $cx $row_y]
          }
          [$inst findITerm SE] connect $enable_net
        }
        default {
          set tie [expr {$gate_index % 2 ? $hi : $lo}]
          incr gate_index
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
        }
      }
      $inst setDoNotTouch 1
      puts $plan [format "%s,%s,%s,%s,%s,%.3f,%.3f,%s" $name $region [$inst getName] $kind $master_name \
        [um $cx] [um $row_y] $orient]
      set cx [expr {$cx + [$master getWidth]}]
    }
  }
  $hi setDoNotTouch 1
  $lo setDoNotTouch 1
  lappend ::cluster_places [list $name $region [expr {$x + $::cluster_width / 2}] [expr {$y + $row_height}]]
  return $name
}

# the regular grid over the core; a point in a keep-out takes the nearest free place within the search radius
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set dropped 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    if {[add_cluster grid $gx $gy] eq ""} {
      incr dropped
    }
  }
}
set grid_clusters $cluster_count
puts "spares: $grid_clusters grid clusters, $dropped grid points with no free place within $spare_search um"

# control logic, where late changes land: clusters spread over each unit's registers by farthest-point picks
proc registers_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    # the database keeps the escapes of bus bits in instance names
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}
proc nearest_cluster {x y} {
  set best -1
  foreach cluster $::cluster_places {
    lassign $cluster name region cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
foreach {region pattern count} $spare_control {
  set points [registers_of $pattern]
  if {![llength $points]} {
    error "no register matches '$pattern' for the $region spares"
  }
  set added 0
  set picked {}
  for {set tries 0} {$added < $count && $tries < 4 * $count} {incr tries} {
    # the register farthest from the clusters already placed for this region
    set best ""
    set best_distance -1
    foreach point $points {
      lassign $point px py
      set distance -1
      foreach other $picked {
        lassign $other ox oy
        set d [expr {hypot($px - $ox, $py - $oy)}]
        if {$distance < 0 || $d < $distance} {
          set distance $d
        }
      }
      if {$distance < 0} {
        # the first pick is the register nearest the region's centre
        set distance [expr {-hypot($px - [spare_mean $points 0], $py - [spare_mean $points 1])}]
      }
      if {$best eq "" || $distance > $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend picked $best
    if {[add_cluster $region {*}$best] ne ""} {
      incr added
    }
  }
  if {$added < $count} {
    error "only $added of $count $region clusters found a free place"
  }
}

# coverage: logic cells outside the channels, farther than the reach less the legalizer's allowance from every
# cluster, get a cluster at the most crowded such cell, until none is left
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare* [$inst getName]]} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[spare_in_channel $channels $x $y]} continue
  # global placement still lets cells overlap the macros; the legalizer takes them out
  set inside 0
  foreach box $keepouts {
    lassign $box k0 k1 k2 k3
    if {$x > $k0 && $x < $k2 && $y > $k1 && $y < $k3} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend cells [list $x $y]
  }
}
set limit [dbu [expr {$spare_reach - $spare_allowance}]]
set coverage_clusters 0
for {set round 0} {$round < 40} {incr round} {
  set far {}
  foreach cell $cells {
    lassign $cell x y
    if {[nearest_cluster $x $y] > $limit} {
      lappend far $cell
    }
  }
  if {![llength $far]} break
  # the far cell with the most far cells within the reach
  set best ""
  set best_count -1
  foreach cell [lrange $far 0 400] {
    lassign $cell x y
    set count 0
    foreach other $far {
      lassign $other ox oy
      if {abs($ox - $x) < $limit && abs($oy - $y) < $limit} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $cell
      set best_count $count
    }
  }
  if {[add_cluster coverage {*}$best] eq ""} {
    puts "spares: no free place near [um [lindex $best 0]] [um [lindex $best 1]] for [llength $far] far cells"
    set cells [lsearch -all -inline -not -exact $cells $best]
    continue
  }
  incr coverage_clusters
  set cells $cells
}
close $plan

# the pool's control registers must have at least ECO 1's needs within reach, by kind
set pool_points [registers_of $spare_pool_registers]
set reach [dbu $spare_pool_reach]
set near {}
foreach inst [$block getInsts] {
  if {![regexp {^spare\d+_(.+)_\d+$} [$inst getName] -> kind]} continue
  set box [$inst getBBox]
  foreach point $pool_points {
    lassign $point px py
    set dx [expr {max([$box xMin] - $px, $px - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $py, $py - [$box yMax], 0)}]
    if {hypot($dx, $dy) <= $reach} {
      dict incr near $kind
      break
    }
  }
}
set short {}
foreach {kind need} $spare_pool_needs {
  set have [expr {[dict exists $near $kind] ? [dict get $near $kind] : 0}]
  puts "spares: $have $kind within $spare_pool_reach um of the pool's control registers, $need needed"
  if {$have < $need} {
    lappend short "$kind $have of $need"
  }
}
if {[llength $short]} {
  error "too few spares near the pool's control registers: [join $short {, }]"
}

global_connect
set count 0
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    incr count
  }
}
set out [open $reports/3_2_spares.txt w]
puts $out [format "clusters %d (grid %d, control %d, coverage %d), cells %d, grid points without a place %d" \
  $cluster_count $grid_clusters [expr {$cluster_count - $grid_clusters - $coverage_clusters}] $coverage_clusters $count $dropped]
foreach cluster $cluster_places {
  lassign $cluster name region x y
  puts $out [format "%-8s %-10s %8.2f %8.2f" $name $region [um $x] [um $y]]
}
close $out
puts "spares: $cluster_count clusters, $count cells"
report_stage 3_2_spares
save_stage 3_2_spares
