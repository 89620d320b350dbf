source flow/settings.tcl

# DATABASE routed, DRC_REPORT from its last routing step, SDC of one mode; PENDING lists items that may stay open
set database $::env(DATABASE)
set drc_report $::env(DRC_REPORT)
set sdc $::env(SDC)
set mode [expr {[regexp {\.(\w+)\.sdc$} $sdc -> name] ? $name : [file rootname [file tail $sdc]]}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

# pending keys of this gate are route_gate.ITEM
set pending {}
if {[file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*route_gate\.(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $in
}

set failures 0
proc result {item passed detail} {
  global failures pending
  if {$passed} {
    set verdict PASS
  } elseif {[dict exists $pending $item]} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "route gate %-12s %-4s %s" $item $verdict $detail]
}

set_thread_count $::env(THREADS)
read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# router violations
if {![file exists $drc_report]} {
  result drc 0 "no router report $drc_report"
} else {
  set in [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  result drc [expr {$count == 0}] "$count violations in [file tail $drc_report]"
}

# every net with a driver and a load has wires
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  set terms [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr terms
    }
  }
  if {$terms < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] of $nets nets without wires [lrange $unrouted 0 4]"

# macros inside the l-shaped core, on the grid, upright or mirrored, apart
set core [$block getCoreArea]
set die [$block getDieArea]
set notch ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x $y]
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bad {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend bad "$name unplaced"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  } elseif {$notch eq "" || ([$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1])} {
    lappend bad "$name in the notch"
  } elseif {$x % $grid || $y % $grid} {
    lappend bad "$name off the grid"
  } elseif {[$inst getOrient] ni {R0 MY}} {
    lappend bad "$name in [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend bad "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macros [expr {[llength $boxes] > 0 && [llength $bad] == 0}] "[llength $boxes] macros [lrange $bad 0 4]"

# every supply pin on a net of its kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply [expr {[llength $loose] == 0}] "[llength $loose] supply pins unconnected [lrange $loose 0 4]"

# setup at the slow corner and hold at both, on extracted wires
set ::clock_tree_built 1
read_sdc $sdc
set_wire_values
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach {item delay corners} [list setup_$mode max {slow} hold_$mode min {slow fast}] {
  set worst ""
  set where ""
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set where "$corner [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst eq ""} {
    result $item 0 "no timed path"
  } else {
    result $item [expr {$worst >= 0}] [format "worst %.1f ps at %s" $worst $where]
  }
}

if {$failures} {
  puts "route gate: FAIL, $failures items"
  exit 1
}
puts "route gate: pass"
