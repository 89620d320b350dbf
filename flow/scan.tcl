set scan_chain_count 16
set scan_apb_chain 15
set scan_gate_master AND2x2_ASAP7_75t_R

# each plain flip-flop becomes its scan twin under the same name
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    error "no scan_en net"
  }
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr replaced
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left} {
    error "$left flip-flops have no scan twin"
  }
  puts "scan: $replaced flip-flops replaced"
}

# the port that a clock pin's net comes from, through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flip-flop whose D alone reads this one's output, through a few single-reader gates
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [[$next getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
    }
    set output ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# orders one group of flip-flops in a serpentine over vertical strips; runs of flip-flops that feed each other stay together
proc scan_order {runs strips} {
  set keyed {}
  foreach run $runs {
    set head [lindex $run 0]
    lassign [$head getLocation] x y
    lappend keyed [list $x $y $run]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set per_strip [expr {max(1, ([llength $keyed] + $strips - 1) / $strips)}]
  set ordered {}
  for {set strip 0} {$strip * $per_strip < [llength $keyed]} {incr strip} {
    set part [lrange $keyed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set part [lsort -integer -index 1 $part]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    foreach item $part {
      lappend ordered {*}[lindex $item 2]
    }
  }
  return $ordered
}

# cuts an ordered list into chains of nearly equal length, never inside a run
proc scan_cut {runs count} {
  set total 0
  foreach run $runs {
    incr total [llength $run]
  }
  set target [expr {double($total) / $count}]
  set chains {}
  set chain {}
  set done 0
  foreach run $runs {
    if {[llength $chain] && [llength $chains] < $count - 1 && $done + [llength $run] / 2.0 > $target * ([llength $chains] + 1)} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$run
    incr done [llength $run]
  }
  lappend chains $chain
  return $chains
}

proc stitch_scan_chains {} {
  global scan_chain_count scan_apb_chain scan_gate_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_mode [$block findNet scan_mode]

  # flip-flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [scan_clock_source [$inst findITerm CLK]]
    if {$source ni {clk pclk}} {
      error "[$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
  }

  # runs: shift registers and synchronizers stay in their order
  set next {}
  set has_previous {}
  dict for {source insts} $domains {
    foreach inst $insts {
      set successor [scan_successor $inst]
      if {$successor ne "" && $successor ne $inst && [scan_clock_source [$successor findITerm CLK]] eq $source && ![dict exists $has_previous $successor]} {
        dict set next $inst $successor
        dict set has_previous $successor 1
      }
    }
  }
  set chains {}
  dict for {source insts} $domains {
    set runs {}
    foreach inst $insts {
      if {[dict exists $has_previous $inst]} continue
      set run [list $inst]
      while {[dict exists $next [lindex $run end]] && [llength $run] < 64} {
        lappend run [dict get $next [lindex $run end]]
      }
      lappend runs $run
    }
    if {$source eq "pclk"} {
      dict set chains $scan_apb_chain [scan_order $runs 1]
    } else {
      set core_chains [expr {$scan_chain_count - 1}]
      set ordered [scan_order $runs $core_chains]
      set index 0
      set grouped {}
      foreach inst $ordered {
        if {[dict exists $has_previous $inst]} {
          lset grouped end [concat [lindex $grouped end] [list $inst]]
        } else {
          lappend grouped [list $inst]
        }
      }
      foreach chain [scan_cut $grouped $core_chains] {
        dict set chains $index $chain
        incr index
      }
    }
  }

  # wiring: scan_in to the first, each output to the next scan input, the last through a gate to scan_out
  set out [open $::reports/scan_chains.txt w]
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {![dict exists $chains $index]} {
      error "chain $index has no flip-flops"
    }
    set chain [dict get $chains $index]
    set port [$block findBTerm "scan_in\[$index\]"]
    set input [$port getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $input
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $input
      set input [[$inst findITerm QN] getNet]
    }
    # the port buffer stays, and its input leaves the tie cell for the gate
    set port [$block findBTerm "scan_out\[$index\]"]
    set load $port
    set target [$port getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan_out\[$index\] has no driver"
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match TIE* $master]} break
      if {![string match BUF* $master]} {
        error "scan_out\[$index\] is driven by $master [$cell getName]"
      }
      set load [$cell findITerm A]
      set target [$load getNet]
    }
    set chain_end [odb::dbNet_create $block "scan_out_chain_$index"]
    $load disconnect
    $load connect $chain_end
    if {[llength [$target getITerms]] + [llength [$target getBTerms]] <= 1} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $target
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] "scan_out_gate_$index"]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $chain_end
    puts $out "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
  close $out
  puts "scan: [dict size $chains] chains stitched"
}

# scan flip-flops grouped by the clock net at their pins, the leaves in the order of a walk down the tree
proc scan_leaf_order {port_net} {
  set order {}
  set pending [list $port_net]
  set visited {}
  set position {0 0}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set sinks {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend drivers [list $inst [$output getNet]]
          }
        }
      }
    }
    if {[llength $sinks]} {
      lappend order $sinks
    }

    # the nearest branch first, so that neighbouring leaves follow each other
    set branches {}
    foreach item $drivers {
      lassign $item inst output
      lassign [$inst getLocation] x y
      lassign $position px py
      lappend branches [list [expr {abs($x - $px) + abs($y - $py)}] $output $x $y]
    }
    set next {}
    foreach branch [lsort -integer -index 0 $branches] {
      lappend next [lindex $branch 1]
    }
    if {[llength $branches]} {
      set position [lrange [lindex [lsort -integer -index 0 $branches] 0] 2 3]
    }
    set pending [concat $next $pending]
  }
  return $order
}

# flip-flops of one leaf in a nearest-neighbour walk from where the last leaf ended
proc scan_walk {insts position} {
  set left $insts
  set walk {}
  while {[llength $left]} {
    lassign $position px py
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend walk $inst
    set position [$inst getLocation]
  }
  return [list $walk $position]
}

# once the clock tree stands, each chain is stitched again leaf by leaf, so that neighbours on a chain share a
# clock buffer and their short hops need no hold buffer
proc order_scan_chains_by_clock {} {
  global scan_chain_count scan_apb_chain
  set block [ord::get_db_block]

  # runs of flip-flops that feed each other stay together, under the leaf of their head
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set successor [scan_successor $inst]
    if {$successor ne "" && $successor ne $inst && ![dict exists $has_previous $successor]
        && [scan_clock_source [$successor findITerm CLK]] eq [scan_clock_source [$inst findITerm CLK]]} {
      dict set next $inst $successor
      dict set has_previous $successor 1
    }
  }

  set chains {}
  foreach source {clk pclk} {
    set runs {}
    set position {0 0}
    foreach leaf [scan_leaf_order [[$block findBTerm $source] getNet]] {
      set heads {}
      foreach inst $leaf {
        if {![dict exists $has_previous $inst]} {
          lappend heads $inst
        }
      }
      lassign [scan_walk $heads $position] walk position
      foreach head $walk {
        set run [list $head]
        while {[dict exists $next [lindex $run end]] && [llength $run] < 64} {
          lappend run [dict get $next [lindex $run end]]
        }
        lappend runs $run
      }
    }
    if {$source eq "pclk"} {
      dict set chains $scan_apb_chain [concat {*}$runs]
    } else {
      set index 0
      foreach chain [scan_cut $runs [expr {$scan_chain_count - 1}]] {
        dict set chains $index $chain
        incr index
      }
    }
  }

  # every scan flip-flop must be on exactly one chain
  set count 0
  set seen {}
  dict for {index chain} $chains {
    foreach inst $chain {
      if {[dict exists $seen [$inst getName]]} {
        error "[$inst getName] is ordered twice"
      }
      dict set seen [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      error "[$inst getName] is on no clock leaf"
    }
  }

  # wiring from the port side of each chain to its scan_out gate
  set old_nets {}
  set out [open $::reports/scan_chains.txt w]
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain [dict get $chains $index]
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
      $si connect $input
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set input [$output getNet]
    }
    set gate_input [[$block findInst scan_out_gate_$index] findITerm A]
    lappend old_nets [[$gate_input getNet] getName]
    $gate_input disconnect
    $gate_input connect $input
    puts $out "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
  close $out

  # buffers left without a load on the old scan wiring
  set removed 0
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend old_nets [$input_net getName]
    }
  }
  puts "scan: [dict size $chains] chains ordered along the clock tree, $removed unloaded buffers removed"
}
