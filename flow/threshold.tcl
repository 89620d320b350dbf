source flow/settings.tcl
source flow/drain_balance.tcl
load_stage 5_4_eco

# both modes at both corners
# the first mode that is named drops the default one, so the functional constraints are read again under their own
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
tighten_port_budgets $eco_port_margin
set_mode shift
dict for {corner tag} $corner_tags {
  set libraries $macro_masters
  foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *_${tag}_* [file tail $file]]} {
      lappend libraries $file
    }
  }
  define_scene shift_$corner -mode shift -liberty $libraries
}

# a scene gets parasitics only from an extraction made after it exists, and the shift port budgets follow the tree
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]

# scene, mode, corner and hold margin
set scenes {}
dict for {corner tag} $corner_tags {
  lappend scenes $corner func $corner $eco_hold_margin
}
dict for {corner tag} $corner_tags {
  lappend scenes shift_$corner shift $corner $eco_shift_hold_margin
}

proc worst_slacks {} {
  global scenes
  set table {}
  foreach {scene mode corner hold_margin} $scenes {
    dict set table $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $table
}

proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {VIOLATED} $text]
}

# limits: the eco margins, or the slack as it stands where that is already less
set slacks_before [worst_slacks]
set setup_limit {}
set hold_limit {}
foreach {scene mode corner hold_margin} $scenes {
  lassign [dict get $slacks_before $scene] setup hold
  dict set setup_limit $scene [expr {min($eco_setup_margin, $setup)}]
  dict set hold_limit $scene [expr {min($hold_margin, $hold)}]
}
set electrical_before [electrical_violations]

# drain stage ends keep at least the slack of the slowest stage, so swaps never lower the floor of the spread
set drain_file $reports/5_5_threshold.drain.txt
file delete $drain_file
set drain_before [drain_report $drain_file before]
set drain_floor [tcl::mathfunc::min {*}$drain_before]
set drain_ends {}
foreach stage {1 2 3 4 5} {
  foreach pin [drain_stage_pins $stage] {
    dict set drain_ends [get_full_name $pin] 1
  }
}
foreach pin [drain_last_stage] {
  dict set drain_ends [get_full_name $pin] 1
}

# twins of a higher threshold voltage, highest first, with the same site, size, pin shapes, metal and function, so
# that only the implant differs and no wire moves
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shapes [lsort $boxes]
  return [lsort $shapes]
}

proc cell_logic {name} {
  set pins {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$name] 0]] {
    lappend pins [list [get_name $pin] [sta::liberty_port_direction $pin] [get_property $pin function]]
  }
  return [lsort $pins]
}

proc higher_twins {name} {
  global twin_cache
  if {[info exists twin_cache($name)]} {
    return $twin_cache($name)
  }
  set twin_cache($name) {}
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} {
    set master [[ord::get_db] findMaster $name]
    foreach higher [expr {$vt eq "SL" ? {R L} : {R}}] {
      set twin [[ord::get_db] findMaster $base$higher]
      if {$twin eq "NULL"} continue
      if {[master_shapes $master] ne [master_shapes $twin] || [cell_logic $name] ne [cell_logic $base$higher]} {
        puts "threshold: $base$higher differs from $name in size, pins or function, so it is not used"
        continue
      }
      lappend twin_cache($name) $base$higher
    }
  }
  return $twin_cache($name)
}

# candidates: logic cells and flip-flops, never the clock network, macros, taps, ties or fill
set block [ord::get_db_block]
set plans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]} continue
  set twins [higher_twins [$master getName]]
  if {![llength $twins]} continue
  if {[get_property [sta::db_to_sta_inst $inst] is_clock_gate]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]])} {
      set clock 1
    }
  }
  if {$clock} continue
  dict set plans [$inst getName] [list [$master getName] [$master getName] 1]
}
puts "threshold: [dict size $plans] candidate cells"

proc swap {name master} {
  global library_cells
  if {![info exists library_cells($master)]} {
    set library_cells($master) [get_lib_cells */$master]
  }
  replace_cell [sta::db_to_sta_inst [[ord::get_db_block] findInst $name]] $library_cells($master)
}

# one threshold voltage back towards the original
proc step_back {name} {
  global plans
  lassign [dict get $plans $name] original current
  set chain [concat [list $original] [lreverse [higher_twins $original]]]
  set previous [lindex $chain [expr {[lsearch -exact $chain $current] - 1}]]
  swap $name $previous
  dict set plans $name [list $original $previous 0]
}

# worst setup slack at the signal pins of a cell, over every scene
proc cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# cells on another threshold voltage than they came with
proc changed {name} {
  global plans
  if {![dict exists $plans $name]} {
    return 0
  }
  lassign [dict get $plans $name] original current
  return [expr {$original ne $current}]
}

proc db_name {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

# swapped cells that hang on the nets of a path without lying on it
proc side_loads {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # a port has no instance pin, so its net comes from the block terminal
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      set db_pin [[ord::get_db_block] findBTerm [get_full_name $pin]]
    }
    if {$db_pin eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[changed $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# swapped flip-flops on the leaf clock nets of both ends of a path, whose clock pin load moved the clock
proc clock_neighbours {path} {
  set found {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} continue
    set clock [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[changed $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# swapped cells in the fan-in cone of an end, and those that load the cone's nets: a swap there changes the slews
# along the worst path without lying on it or on its nets
proc cone_cells {endpoint} {
  set found {}
  foreach cell [get_fanin -to $endpoint -flat -only_cells -levels 12] {
    if {[get_full_name $cell] eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[changed [$inst getName]]} {
      lappend found [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set name [[$load getInst] getName]
        if {[changed $name]} {
          lappend found $name
        }
      }
    }
  }
  return [lsort -unique $found]
}

# share of a swapped cell's delay that a swap back wins, and the setup time or clock to output of a flip-flop
set recovery_share 0.35
set flop_recovery 3.0

# ends that start under their limit are held to the slack they start with
proc starting_slacks {} {
  global scenes setup_limit hold_limit drain_floor
  set start {}
  foreach {scene mode corner hold_margin} $scenes {
    set query [expr {max([dict get $setup_limit $scene], $drain_floor)}]
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $query -group_path_count 100000 -endpoint_path_count 1] {
      dict set start [list $scene max [get_full_name [get_property $path endpoint]]] [get_property $path slack]
    }
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [dict get $hold_limit $scene] -group_path_count 100000 -endpoint_path_count 1] {
      dict set start [list $scene min [get_full_name [get_property $path endpoint]]] [get_property $path slack]
    }
  }
  return $start
}
set start_slacks [starting_slacks]

proc end_limit {scene kind endpoint limit} {
  global start_slacks
  set key [list $scene $kind [get_full_name $endpoint]]
  if {[dict exists $start_slacks $key]} {
    return [expr {min($limit, [dict get $start_slacks $key])}]
  }
  return $limit
}

# an end that misses its limit by a few tenths of a picosecond with no swapped cell on its path, the path's nets or
# its leaf clock nets was moved by a change farther away; it is listed and left, since its limit includes the margin
set far_tolerance 0.5
set far_ends {}

# the count of ends that miss their limit, and the cells whose step back should mend them
proc cells_to_restore {} {
  global scenes setup_limit hold_limit drain_floor drain_ends recovery_share flop_recovery far_tolerance
  set restore {}
  set failing 0
  foreach {scene mode corner hold_margin} $scenes {
    set limit [dict get $setup_limit $scene]
    set query [expr {max($limit, $drain_floor)}]
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $query -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set needed [expr {[dict exists $drain_ends [get_full_name $endpoint]] ? $query : $limit}]
      set deficit [expr {[end_limit $scene max $endpoint $needed] - [get_property $path slack]}]
      if {$deficit <= 0} continue
      incr failing

      # on the path, the cells with most delay first
      set found {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [db_name $pin]
        if {[changed $name] && [get_property $pin direction] eq "output"} {
          if {$previous eq ""} {
            lappend found [list $name $flop_recovery]
          } else {
            lappend found [list $name [expr {($arrival - $previous) * $recovery_share}]]
          }
        }
        set previous $arrival
      }
      set name [db_name $endpoint]
      if {[changed $name]} {
        lappend found [list $name $flop_recovery]
      }
      set gained 0.0
      foreach entry [lsort -real -decreasing -index 1 $found] {
        lassign $entry name recovery
        dict set restore $name 1
        set gained [expr {$gained + $recovery}]
        if {$gained >= $deficit} break
      }
      if {[llength $found]} continue

      set others [concat [side_loads $path] [clock_neighbours $path]]
      if {![llength $others] && $deficit <= $far_tolerance} {
        incr failing -1
        dict set ::far_ends [get_full_name $endpoint] [format "setup %.2f ps under its limit in %s" $deficit $scene]
        continue
      }
      if {![llength $others]} {
        set others [cone_cells $endpoint]
      }
      if {![llength $others]} {
        error "threshold: setup end [get_full_name $endpoint] misses by [format %.1f $deficit] ps in $scene with no swapped cell near it"
      }
      foreach name $others {
        dict set restore $name 1
      }
    }

    # a swap slows data, so only the capturing flip-flop, its clock neighbours and side loads can cost hold
    set limit [dict get $hold_limit $scene]
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set deficit [expr {[end_limit $scene min $endpoint $limit] - [get_property $path slack]}]
      if {$deficit <= 0} continue
      incr failing
      set name [db_name $endpoint]
      if {[changed $name]} {
        dict set restore $name 1
        continue
      }
      set others [concat [side_loads $path] [clock_neighbours $path]]
      if {![llength $others] && $deficit <= $far_tolerance} {
        incr failing -1
        dict set ::far_ends [get_full_name $endpoint] [format "hold %.2f ps under its limit in %s" $deficit $scene]
        continue
      }
      if {![llength $others]} {
        error "threshold: hold end [get_full_name $endpoint] misses by [format %.1f $deficit] ps in $scene with no swapped cell near it"
      }
      foreach name $others {
        dict set restore $name 1
      }
    }
  }
  return [list $failing [dict keys $restore]]
}

# passes from wide slack down to the margin; each moves the cells with this much setup slack to spare to their highest
# twin, then steps cells back one threshold voltage at a time until every end meets its limit again
set pass_slacks {120 80 50 30 18 10 5}
set rounds_per_pass 40
foreach spare $pass_slacks {
  set moved {}
  dict for {name plan} $plans {
    lassign $plan original current open
    if {!$open} continue
    set slack [cell_slack [$block findInst $name]]
    if {$slack ne "" && $slack - $eco_setup_margin >= $spare} {
      lappend moved $name
    }
  }
  foreach name $moved {
    set original [lindex [dict get $plans $name] 0]
    set target [lindex [higher_twins $original] 0]
    swap $name $target
    dict set plans $name [list $original $target 0]
  }

  # swapped cells keep their output slew under the drain balance's cap
  set slewed 0
  foreach name $moved {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $iterm]
      while {[changed $name] && [get_property $pin slew_max] > $drain_slew_limit} {
        step_back $name
      }
    }
    if {![changed $name]} {
      incr slewed
    }
  }

  set steps 0
  for {set round 1} {$round <= $rounds_per_pass} {incr round} {
    lassign [cells_to_restore] failing names
    if {!$failing} break
    foreach name $names {
      step_back $name
    }
    incr steps [llength $names]
  }

  # a pass that does not settle is taken back whole
  if {$failing} {
    foreach name $moved {
      set original [lindex [dict get $plans $name] 0]
      swap $name $original
      dict set plans $name [list $original $original 0]
    }
    # ends that an earlier pass's swaps still hold under their limit step those cells back too
    for {set round 1} {$round <= $rounds_per_pass} {incr round} {
      lassign [cells_to_restore] failing names
      if {!$failing || ![llength $names]} break
      foreach name $names {
        step_back $name
      }
      incr steps [llength $names]
    }
    if {$failing} {
      error "threshold: $failing ends still miss after the swaps at $spare ps of spare slack were taken back"
    }
    puts "threshold: the swaps at $spare ps of spare slack did not settle in $rounds_per_pass rounds and were taken back"
  }
  puts [format "threshold: spare %3d ps, %5d swapped, %4d kept back by the slew cap, %5d steps back in %d rounds" \
    $spare [llength $moved] $slewed $steps $round]
}

# results
set slacks_after [worst_slacks]
set electrical_after [electrical_violations]
set drain_after [drain_report $drain_file after]
set spread_before [expr {[tcl::mathfunc::max {*}$drain_before] - $drain_floor}]
set spread_after [expr {[tcl::mathfunc::max {*}$drain_after] - [tcl::mathfunc::min {*}$drain_after]}]

set classes {}
dict for {name plan} $plans {
  lassign $plan original current
  if {$original eq $current} continue
  regexp {_([A-Z]+)$} $original -> from
  regexp {_([A-Z]+)$} $current -> to
  set kind [expr {[[$block findInst $name] findITerm CLK] ne "NULL" ? "flip-flop" : "other"}]
  dict incr classes "$kind $from->$to"
}

set out [open $reports/5_5_threshold.swaps.txt w]
set total 0
foreach class [lsort [dict keys $classes]] {
  puts $out [format "%-20s %6d" $class [dict get $classes $class]]
  incr total [dict get $classes $class]
}
puts $out [format "%-20s %6d" total $total]
puts $out ""
puts $out [format "%-8s %-6s %12s %12s %12s %12s" mode corner "setup before" "setup after" "hold before" "hold after"]
foreach {scene mode corner hold_margin} $scenes {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup_after hold_after
  puts $out [format "%-8s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup_before $setup_after $hold_before $hold_after]
}
puts $out ""
puts $out [format "drain stage spread %.1f ps before, %.1f ps after" $spread_before $spread_after]
puts $out "slew, load and fanout violations $electrical_before before, $electrical_after after"
close $out
puts [read [open $reports/5_5_threshold.swaps.txt]]

dict for {end note} $far_ends {
  puts "threshold: left $end, $note"
}

# the swaps must leave every limit as it was, less the tolerance for ends moved from farther away
set failed 0
foreach {scene mode corner hold_margin} $scenes {
  lassign [dict get $slacks_after $scene] setup hold
  if {$setup < [dict get $setup_limit $scene] - $far_tolerance || $hold < [dict get $hold_limit $scene] - $far_tolerance} {
    puts "threshold: $mode $corner ends with setup $setup and hold $hold ps"
    incr failed
  }
}
if {[tcl::mathfunc::min {*}$drain_after] < $drain_floor - $far_tolerance || $spread_after > max($spread_before, $drain_window)} {
  puts [format "threshold: drain stages spread %.1f ps after %.1f ps" $spread_after $spread_before]
  incr failed
}
if {$electrical_after > $electrical_before} {
  puts "threshold: $electrical_after slew, load and fanout violations after $electrical_before"
  incr failed
}
if {$failed} {
  error "threshold: the swaps broke a limit"
}

report_stage 5_5_threshold
save_stage 5_5_threshold 1
