set broadcast_patterns {
  u_sequencer.array_enable_q*
  u_array.wave_q*
  u_array.drain_select_q*
  u_array.g_bias*.row_bias_q*
}

# registers behind the array-wide broadcasts, clones left out
proc broadcast_registers {} {
  global broadcast_patterns
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_clone_* $name] || [$inst findITerm CLK] eq "NULL"} continue
    foreach pattern $broadcast_patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc register_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  return $output
}

# loads of a register behind its buffers and inverters, each as {iterm inverted}, and the buffers and inverters
proc fanout_tree {inst} {
  set loads {}
  set tree {}
  set pending [list [list [[register_output $inst] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend tree $load
        lappend pending [list [[$load findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      } else {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return [list $loads $tree]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# worst setup slack of the paths that start at a register, in ps
proc register_slack {inst} {
  set slack [get_property [sta::db_to_sta_pin [register_output $inst]] slack_max]
  if {$slack eq "INF"} {
    return ""
  }
  return [format %.1f $slack]
}
