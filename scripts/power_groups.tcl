source scripts/checks.tcl

set failed 0
proc fail {message} {
  puts "power groups: $message"
  incr ::failed
}
proc stop_on_failure {} {
  if {$::failed} {
    puts "power groups: FAIL"
    exit 1
  }
}

foreach variable {SIGNOFF_OUT DATABASE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
stop_on_failure
set table_file [file join $::env(SIGNOFF_OUT) power instances.tsv]
foreach file [list $table_file $::env(DATABASE)] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
stop_on_failure

# sign-off's power of each instance, in watts
set columns {instance cell internal_w switching_w leakage_w total_w}
set number_pattern {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set power {}
set in [open $table_file]
set line_number 1
if {[gets $in header] < 0 || $header ne [join $columns \t]} {
  fail "$table_file: header not known: [string range $header 0 99]"
}
while {!$failed && [gets $in line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set figures [lrange $fields 2 end]
  if {[llength $fields] != [llength $columns] || [lindex $fields 0] eq "" || [lindex $fields 1] eq "" ||
      [llength [lsearch -all -not -regexp $figures $number_pattern]]} {
    fail "$table_file line $line_number not understood: [string range $line 0 99]"
  } elseif {[dict exists $power [lindex $fields 0]]} {
    fail "$table_file line $line_number: [lindex $fields 0] is listed twice"
  } else {
    dict set power [lindex $fields 0] [lrange $fields 1 end]
  }
}
close $in
if {!$failed && ![dict size $power]} {
  fail "$table_file has no instance"
}
stop_on_failure

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc buffer_master {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# a buffer or inverter whose fanout, behind further buffers, reaches nothing but scan inputs, by the same
# rule as scripts/cell_origin.tcl so that both records count the same hold buffers
proc scan_only {inst} {
  set pending [list [[$inst findITerm Y] getNet]]
  set reached 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[buffer_master [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set reached 1
      } else {
        return 0
      }
    }
  }
  return $reached
}

proc hierarchy_of {inst} {
  if {[regexp {^([^.]+)\.} [plain_name [$inst getName]] -> unit]} {
    return $unit
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc spare {name} {
  return [regexp {^spare\d+_} $name]
}

# a cell with a flat name counts in the unit of the named cells that it drives, directly or through
# other flat-named cells, when they all lie in one unit, and in top when it reaches several, a port or none;
# the search stops at spare cells, whose scan output would otherwise lead it to the next register on the chain
proc unit_of {inst} {
  set unit [hierarchy_of $inst]
  if {$unit ne ""} {
    return $unit
  }
  set units {}
  set seen {}
  set pending [output_nets $inst]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      return top
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set unit [hierarchy_of $load]
      if {[spare [$load getName]]} {
        continue
      } elseif {$unit eq ""} {
        lappend pending {*}[output_nets $load]
      } elseif {![dict exists $units $unit]} {
        if {[dict size $units]} {
          return top
        }
        dict set units $unit 1
      }
    }
  }
  return [expr {[dict size $units] ? [lindex [dict keys $units] 0] : "top"}]
}

proc physical {type} {
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc add {breakdown group figures} {
  global sums
  set key [list $breakdown $group]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  set sum [lmap old [dict get $sums $key] new [concat 1 $figures] {expr {$old + $new}}]
  dict set sums $key $sum
}

# the table and the database must hold the same cells with the same masters
set database [file tail $::env(DATABASE)]
set foreign {}
set changed {}
set absent {}
set instances {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  set master [$inst getMaster]
  if {![dict exists $power $name]} {
    lappend absent $name
  } elseif {[lindex [dict get $power $name] 0] ne [$master getName]} {
    lappend changed $name
  }
  dict set instances $name $inst
}
dict for {name entry} $power {
  if {![dict exists $instances $name]} {
    lappend foreign $name
  }
}
if {[llength $foreign]} {
  fail "[llength $foreign] instances of instances.tsv are not in $database, such as [lrange $foreign 0 2]"
}
if {[llength $absent]} {
  fail "[llength $absent] cells of $database are not in instances.tsv, such as [lrange $absent 0 2]"
}
if {[llength $changed]} {
  fail "[llength $changed] cells have another master in $database than in instances.tsv, such as [lrange $changed 0 2]"
}
stop_on_failure

# group sums, in watts until written
set sums {}
set units {}
dict for {name entry} $power {
  set inst [dict get $instances $name]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[physical [$master getType]]} continue
  set figures [lrange $entry 1 4]
  if {[$master isBlock]} {
    add total "macros (Liberty power only)" $figures
    continue
  }
  add total "logic and clock" $figures

  # spare cells stand in no unit, and are neither hold buffers, delay cells nor clock network
  if {[spare $name]} {
    add "spare cells" all $figures
    add "spare cells" [expr {[string match SDF* $master_name] ? "flip-flops" : "gates and ties"}] $figures
    continue
  }

  set unit [unit_of $inst]
  dict set units $unit 1
  add unit $unit $figures

  set hold [regexp {^hold\d+$} $name]
  if {$hold} {
    add "hold buffers" all $figures
    set scan [expr {[buffer_master $master_name] && [$inst findITerm Y] ne "NULL" && [scan_only $inst]}]
    add "hold buffers" [expr {$scan ? "to scan inputs only" : "to other loads"}] $figures
  }

  if {[regexp {^HB[1-4]xp67_} $master_name]} {
    add "delay cells" all $figures
    if {$hold} {
      add "delay cells" "hold repair" $figures
    } elseif {[regexp {^(input|output)\d+$|^\w+_port\d*$} $name]} {
      add "delay cells" "port buffers" $figures
    } else {
      add "delay cells" other $figures
    }
  }

  if {[regexp {^clk(buf|inv|load)_} $name] || [string match ICG* $master_name]} {
    add "clock network" "clock tree buffers and clock gates" $figures
  }
}

set logic [list total "logic and clock"]
foreach key [list $logic [list "hold buffers" all] [list "clock network" "clock tree buffers and clock gates"] [list "spare cells" all]] {
  if {![dict exists $sums $key]} {
    fail "no cell in group '[join $key {, }]'"
  }
}
if {![llength [lsearch -all -not [dict keys $units] top]]} {
  fail "no unit holds a cell"
}
stop_on_failure
set reference [lindex [dict get $sums $logic] 4]
if {$reference <= 0} {
  fail "logic and clock draw no power in instances.tsv"
}
stop_on_failure

# rows in a fixed order, units by name with top last
set rows [list $logic [list total "macros (Liberty power only)"]]
foreach unit [lsort [dict keys $units]] {
  if {$unit ne "top"} {
    lappend rows [list unit $unit]
  }
}
lappend rows [list unit top]
foreach group {all "to scan inputs only" "to other loads"} {
  lappend rows [list "hold buffers" $group]
}
foreach group {all "hold repair" "port buffers" other} {
  lappend rows [list "delay cells" $group]
}
lappend rows [list "clock network" "clock tree buffers and clock gates"]
foreach group {all "gates and ties" flip-flops} {
  lappend rows [list "spare cells" $group]
}

set file [output_file runs/power_groups.csv]
set out [open $file w]
puts $out "# generated by scripts/power_groups.tcl from sign-off's per-instance power (power/instances.tsv,\
  workload at TT) and $database, without filler, decap and tap cells"
puts $out "# unit rows leave the macros and the spare cells out, and a cell with a flat name counts in the one unit that it drives through\
  other flat-named cells, or else in top"
puts $out "breakdown,group,cells,internal_mw,switching_mw,leakage_mw,total_mw,logic_and_clock_pct"
foreach key $rows {
  set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0 0.0 0.0 0.0}}]
  lassign $sum cells internal switching leakage total
  set share [expr {[lindex $key 1] eq "macros (Liberty power only)" ? "" : [format %.1f [expr {100.0 * $total / $reference}]]}]
  set line [format "%s,%s,%d,%.4f,%.4f,%.4f,%.4f,%s" {*}$key $cells [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}] $share]
  puts $out $line
  puts $line
}
close $out
puts "power groups: written to $file"
