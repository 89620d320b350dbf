source [expr {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne "" ? $::env(SETTINGS) : "flow/settings.tcl"}]
source flow/scan.tcl
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# the specification's floorplan and scan targets
set utilization_target 0.63
set utilization_tolerance 0.01
set outline_target {die_width 246.240 die_height 209.520 notch_x 125.280 notch_y 106.920 core_inset 2.16}
set macro_orientations {R0 MY}
set top_signal_layer 7
set scan_balance 0.02
set pin_tolerance 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item passed detail} {
  global failures
  if {$passed eq "n/a"} {
    puts [format "%-16s N/A   %s" $item $detail]
    return
  }
  if {!$passed} {
    incr failures
  }
  puts [format "%-16s %-5s %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

# outline: the inner corner of the l is the one vertex inside the die's box
set die [$block getDieArea]
set core [$block getCoreArea]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x $y [$die xMax] [$die yMax]]
  }
}
if {$notch eq ""} {
  result outline 0 "the die has no notch"
  exit 1
}
lassign $notch notch_x notch_y die_x1 die_y1
set core_notch_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]
set core_notch_y [expr {$notch_y - ([$core yMin] - [$die yMin])}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns [expr {[$core xMax] - $core_notch_x}]] * [microns [expr {[$core yMax] - $core_notch_y}]]}]
set measured [dict create die_width [microns [$die dx]] die_height [microns [$die dy]] \
  notch_x [microns [expr {$notch_x - [$die xMin]}]] notch_y [microns [expr {$notch_y - [$die yMin]}]] \
  core_inset [microns [expr {[$core xMin] - [$die xMin]}]]]
set off {}
foreach {name value} $outline_target {
  if {abs([dict get $measured $name] - $value) > 0.5 / $dbu} {
    lappend off [format "%s %.3f for %.3f" $name [dict get $measured $name] $value]
  }
}
foreach edge [list [expr {$die_x1 - [$core xMax]}] [expr {$die_y1 - [$core yMax]}] [expr {[$core yMin] - [$die yMin]}]] {
  if {abs([microns $edge] - [dict get $outline_target core_inset]) > 0.5 / $dbu} {
    lappend off [format "core inset %.3f on one edge" [microns $edge]]
  }
}
result outline [expr {![llength $off]}] [format "die %.3f x %.3f um, notch from x %.3f y %.3f, core %.3f um inside, l-shaped core %.1f um2%s" \
  [dict get $measured die_width] [dict get $measured die_height] [dict get $measured notch_x] [dict get $measured notch_y] \
  [dict get $measured core_inset] $core_area [expr {[llength $off] ? ", off the frozen outline: [join $off {, }]" : ""}]]

# utilization: the starting figure on an unplaced netlist, the measured one after placement
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set placed 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[physical_only $master]} {
    if {![$master isFiller]} {
      set tap_area [expr {$tap_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set is_placed [expr {$placed == $cells}]
if {$is_placed} {
  set figure [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  result utilization 1 [format "placed %.1f%% (cells %.1f, taps %.1f, macros %.1f um2), the start is judged on the floorplan" \
    [expr {100 * $figure}] $cell_area $tap_area $macro_area]
} else {
  set figure [expr {($cell_area + $macro_area) / $core_area}]
  result utilization [expr {abs($figure - $utilization_target) <= $utilization_tolerance}] \
    [format "starting %.1f%% against the target of %.0f%%" [expr {100 * $figure}] [expr {100 * $utilization_target}]]
}
set settings_outline [list die_width $outline_die_width die_height $outline_die_height notch_x $outline_notch_x \
  notch_y $outline_notch_y core_inset $core_margin]
set off {}
foreach {name value} $outline_target {
  if {abs([dict get $settings_outline $name] - $value) > 1e-6} {
    lappend off "$name [dict get $settings_outline $name]"
  }
}
result settings [expr {![llength $off]}] [expr {[llength $off] ? "outline settings off the frozen outline: [join $off {, }]" : "outline settings equal the frozen outline"}]

# notch free of cells, pins and wires
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$notch]} {
    lappend inside "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[overlaps $shape {*}$notch]} {
        lappend inside "wire of [$net getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        lappend inside "supply wire of [$net getName]"
        break
      }
    }
  }
}
result notch [expr {![llength $inside]}] [expr {[llength $inside] ? "[llength $inside] objects, first [lindex $inside 0]" : "no cell, pin or wire"}]

# keep-outs: no cell within the halo of a macro, and macros at least two halos apart
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend macros $inst
  }
}
set intruders {}
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] {*}$zone]} {
      lappend intruders "macro [$other getName] beside [$macro getName]"
    }
  }
  lappend zones [concat $zone [list [$macro getName]]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach zone $zones {
    lassign $zone zone_x0 zone_y0 zone_x1 zone_y1 name
    if {$x0 < $zone_x1 && $x1 > $zone_x0 && $y0 < $zone_y1 && $y1 > $zone_y0} {
      lappend intruders "[$inst getName] beside $name"
      break
    }
  }
}
if {![llength $macros]} {
  result keep-outs n/a "macros not placed yet"
} else {
  result keep-outs [expr {![llength $intruders]}] [format "halo %.1f um around %d macros, %d intrusions%s" $macro_halo [llength $macros] \
    [llength $intruders] [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]
}

# macro orientation
set turned {}
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
if {![llength $macros]} {
  result orientation n/a "macros not placed yet"
} else {
  result orientation [expr {![llength $turned]}] [expr {[llength $turned] ? "[llength $turned] macros turned, first [lindex $turned 0]" : "[llength $macros] macros in N or FN"}]
}

# pin sides: patch stream on the notch's inner edges, everything else on the south edge
set tolerance [expr {round($pin_tolerance * $dbu)}]
set misplaced {}
set counts {south 0 notch_west 0 notch_south 0}
set pinned 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pinned [llength [$bterm getBPins]]
  set name [$bterm getName]
  set side inside
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] - [$die yMin] <= $tolerance} {
        set side south
      } elseif {abs([$box xMax] - $notch_x) <= $tolerance && [$box yMin] >= $notch_y} {
        set side notch_west
      } elseif {abs([$box yMax] - $notch_y) <= $tolerance && [$box xMin] >= $notch_x} {
        set side notch_south
      } elseif {[$box xMin] - [$die xMin] <= $tolerance} {
        set side west
      } elseif {[$die yMax] - [$box yMax] <= $tolerance} {
        set side north
      } elseif {[$die xMax] - [$box xMax] <= $tolerance} {
        set side east
      }
    }
  }
  set wanted [expr {[string match patch_* $name] ? {notch_west notch_south} : {south}}]
  if {$side ni $wanted} {
    lappend misplaced "$name on $side"
  } else {
    dict incr counts $side
  }
}
if {!$pinned} {
  result pins n/a "pins not placed yet"
} else {
  result pins [expr {![llength $misplaced] && [dict get $counts notch_west] && [dict get $counts notch_south]}] \
    [format "south %d, notch west-facing %d, notch south-facing %d%s" {*}[dict values $counts] \
      [expr {[llength $misplaced] ? ", [llength $misplaced] misplaced, first [lindex $misplaced 0]" : ""}]]
}

# scan chains, traced back from each scan_out gate
proc scan_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list none ""]
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none ""]
}

if {[$block findInst scan_out_gate_0] eq "NULL"} {
  result scan n/a "chains not stitched yet"
} else {
  set problems {}
  set on_chain {}
  set lengths {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} {
      lappend problems "chain $index has no scan_out gate"
      continue
    }
    set chain {}
    set sources {}
    lassign [scan_driver [[$gate findITerm A] getNet]] kind object
    while {$kind eq "flop" && [llength $chain] <= 100000} {
      lappend chain $object
      dict set sources [scan_clock_source [$object findITerm CLK]] 1
      if {[dict exists $on_chain [$object getName]]} {
        lappend problems "[$object getName] is on two chains"
        break
      }
      dict set on_chain [$object getName] $index
      lassign [scan_driver [[$object findITerm SI] getNet]] kind object
    }
    if {$kind ne "port" || $object ne "scan_in\[$index\]"} {
      lappend problems "chain $index does not start at scan_in\[$index\]"
    }
    if {[dict size $sources] > 1} {
      lappend problems "chain $index mixes clocks [dict keys $sources]"
    }
    if {[llength $chain] && [string match *first_stage* [[lindex $chain 0] getName]]} {
      lappend problems "chain $index ends on [[lindex $chain 0] getName]"
    }
    dict lappend lengths [lindex [dict keys $sources] 0] [llength $chain]
  }

  # clones mirror their original through its scan input, off the chains
  set off_chain 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $on_chain [$inst getName]]} continue
    if {[regexp {^(.*)_clone_\d+$} [$inst getName] -> origin] && [$block findInst $origin] ne "NULL"
        && [scan_driver [[$inst findITerm SI] getNet]] eq [scan_driver [[[$block findInst $origin] findITerm SI] getNet]]} continue
    incr off_chain
  }
  if {$off_chain} {
    lappend problems "$off_chain scan flip-flops on no chain"
  }
  set summary {}
  dict for {source counts} $lengths {
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    set longest [tcl::mathfunc::max {*}$counts]
    lappend summary [format "%s %d chains of %d to %d" $source [llength $counts] [tcl::mathfunc::min {*}$counts] $longest]
    if {$longest > $mean * (1 + $scan_balance)} {
      lappend problems "$source chains unbalanced, longest $longest against a mean of [format %.0f $mean]"
    }
  }
  result scan [expr {![llength $problems]}] "[join $summary {, }][expr {[llength $problems] ? ", [llength $problems] problems" : ""}]"
  foreach problem [lrange $problems 0 9] {
    puts "                       $problem"
  }
}

# routing layers: the settings, and the wires once routed
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}
set bad_settings {}
foreach {purpose range} [list signal $signal_layers clock $clock_layers] {
  foreach layer [split $range -] {
    if {[layer_number $layer] > $top_signal_layer} {
      lappend bad_settings "$purpose layers $range"
    }
  }
}
result layer-settings [expr {![llength $bad_settings]}] [expr {[llength $bad_settings] ? [lindex $bad_settings 0] : "signal $signal_layers, clock $clock_layers"}]

if {!$wired} {
  result routing n/a "not routed yet"
} else {
  set high {}
  set supply_layers {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {!$supply && [layer_number $layer] > $top_signal_layer} {
          lappend high "[$net getName] on $layer"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
        if {$layer eq ""} continue
        if {$supply} {
          dict set supply_layers $layer 1
        } elseif {[layer_number $layer] > $top_signal_layer} {
          lappend high "[$net getName] on $layer"
        }
      }
    }
  }
  set tops [lsearch -all -inline [dict keys $supply_layers] {M[89]}]
  result routing [expr {![llength $high] && [llength $tops] == 2}] \
    "[llength $high] signal nets above M$top_signal_layer[expr {[llength $high] ? ", first [lindex $high 0]" : ""}], supply on [lsort [dict keys $supply_layers]]"
}

if {$failures} {
  puts "design check: $failures FAIL"
  exit 1
}
puts "design check: pass"
