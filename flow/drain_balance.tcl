# the drain stages end at the same registers that the stage slack table reads
set drain_lane u_requant.g_lane*.u_lane
set drain_stage_ends [list \
  1 {u_array.g_drain*.drain_acc_q* u_array.drain_valid_q* u_array.drain_column_q* u_array.g_drain*.u_drain_gate.*} \
  2 [list $drain_lane.multiply_*_q* $drain_lane.u_multiply_gate.*] \
  3 [list $drain_lane.sum_q* $drain_lane.carry_q* $drain_lane.u_compress_gate.*] \
  4 [list $drain_lane.total_q* $drain_lane.u_add_gate.*] \
  5 [list $drain_lane.negative_q* $drain_lane.clip_q* $drain_lane.fits_*_q* $drain_lane.value_q* \
    $drain_lane.g_score.* $drain_lane.g_weight.* $drain_lane.u_shift_gate.*]]

# stages may lie this far apart in the flow, which leaves the rest of the specification's 70 ps to extraction at sign-off
set drain_window 45.0
# no swapped cell is left closer than this to the slowest stage
set drain_guard 10.0
set drain_passes 4
# swapped cells keep their output slew well under Liberty's 320 ps at the slow corner
set drain_slew_limit 250.0

# data and enable pins of the registers and clock gates that end a stage
proc drain_stage_pins {stage} {
  global drain_stage_ends
  set pins {}
  foreach pattern [dict get $drain_stage_ends $stage] {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
      foreach name {D ENA} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# last stage: the requantizer's output registers to the activation macros' write pins
proc drain_last_stage {} {
  set pins [get_pins -quiet {u_act_mem.u_side_*.g_macro.u_macro/wd_in* u_act_mem.u_side_*.g_macro.u_macro/addr_in* u_act_mem.u_side_*.g_macro.u_macro/ce_in u_act_mem.u_side_*.g_macro.u_macro/we_in}]
  return [concat $pins [get_pins -quiet u_act_mem.u_side_*.u_macro_gate.u_cell/ENA]]
}

proc drain_stage_slack {stage} {
  set worst ""
  if {$stage == 6} {
    set arguments [list -from [get_cells u_requant.*] -to [drain_last_stage]]
  } else {
    set arguments [list -to [drain_stage_pins $stage]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments] {
    set slack [get_property $path slack]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "drain stage $stage has no timed path"
  }
  return $worst
}

# combinational cells between a stage's start registers and its ends
proc drain_stage_cells {stage} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach pin [drain_stage_pins $stage] {
    lappend pending [sta::sta_to_db_pin $pin]
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $found $name]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
      dict set found $name $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [dict values $found]
}

# the next slower threshold voltage of a cell, or nothing
proc drain_slower_master {inst} {
  set name [[$inst getMaster] getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

proc drain_output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc drain_report {file title} {
  set out [open $file a]
  set slacks {}
  foreach stage {1 2 3 4 5 6} {
    set slack [drain_stage_slack $stage]
    lappend slacks $slack
    puts $out [format "%-8s stage %d worst setup slack %7.1f ps" $title $stage $slack]
  }
  puts $out [format "%-8s spread %.1f ps" $title [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]]
  close $out
  return $slacks
}

# stages with more slack than the slowest one plus the window give it up on higher-threshold cells, because the
# drain has a fixed cycle count and that slack only costs leakage; a swap keeps footprint and pins, so no wire moves
proc balance_drain_stages {file} {
  global drain_window drain_guard drain_passes drain_slew_limit
  set slacks [drain_report $file before]
  set floor [tcl::mathfunc::min {*}$slacks]
  set ceiling [expr {$floor + $drain_window}]
  set swapped {}
  for {set pass 1} {$pass <= $drain_passes} {incr pass} {
    set changed 0
    foreach stage {1 2 3 4 5} slack [lrange $slacks 0 4] {
      if {$slack <= $ceiling} continue
      foreach inst [drain_stage_cells $stage] {
        set cell_slack [drain_output_slack $inst]
        if {$cell_slack eq "" || $cell_slack <= $ceiling} continue
        set slower [drain_slower_master $inst]
        if {$slower eq ""} continue
        set name [$inst getName]
        if {![dict exists $swapped $name]} {
          dict set swapped $name [[$inst getMaster] getName]
        }
        replace_cell [get_cells $name] [get_lib_cells */$slower]
        incr changed
      }
    }

    # take back cells that came too close to the slowest stage or over the slew cap
    set taken_back 0
    dict for {name original} $swapped {
      set inst [[ord::get_db_block] findInst $name]
      set cell_slack [drain_output_slack $inst]
      set over 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $drain_slew_limit} {
          set over 1
        }
      }
      if {$over || ($cell_slack ne "" && $cell_slack < $floor + $drain_guard)} {
        replace_cell [get_cells $name] [get_lib_cells */$original]
        dict unset swapped $name
        incr taken_back
      }
    }
    set slacks [lmap stage {1 2 3 4 5 6} {drain_stage_slack $stage}]
    puts [format "drain balance pass %d: %d swapped, %d taken back, stage slacks %s" $pass $changed $taken_back \
      [join [lmap slack $slacks {format %.1f $slack}] " "]]
    if {!$changed} break
  }
  set out [open $file a]
  puts $out "swapped [dict size $swapped] cells to a higher threshold voltage"
  close $out
  drain_report $file after
  return [dict size $swapped]
}
