set script [info script]
source scripts/checks.tcl

proc buffer_master {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# a buffer or inverter whose fanout, behind further buffers, reaches nothing but scan inputs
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

# a flip-flop whose data input is unconnected or comes from a tie cell
proc constant_data {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# each stage database is read in a session of its own, which lists its cells into CELL_LIST
if {[info exists ::env(CELL_LIST)]} {
  read_db $::env(DATABASE)
  set out [open $::env(CELL_LIST) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan 0
    if {[buffer_master [$master getName]] && [$inst findITerm Y] ne "NULL"} {
      set scan [scan_only $inst]
    }
    set constant 0
    if {[string match SDF* [$master getName]]} {
      set constant [constant_data $inst]
    }
    puts $out "[plain_name [$inst getName]]\t[$master getName]\t[$master getType]\t$scan\t$constant"
  }
  close $out
  exit 0
}

# stages in flow order with the script that makes each
set stages {
  2_1_floorplan flow/floorplan.tcl
  2_2_macros flow/macros.tcl
  2_3_pins flow/pins.tcl
  2_4_taps flow/taps.tcl
  2_5_grid flow/grid.tcl
  3_1_global_place flow/global_place.tcl
  3_2_spares flow/spares.tcl
  3_3_repair flow/repair.tcl
  3_4_clone flow/clone.tcl
  4_1_cts flow/cts.tcl
  4_2_shift_hold flow/shift_hold.tcl
  5_1_global_route flow/global_route.tcl
  5_2_detail_route flow/detail_route.tcl
  5_3_eco_shift flow/eco_shift.tcl
  5_4_eco flow/eco.tcl
  5_5_threshold flow/threshold.tcl
  6_1_fill flow/fill.tcl
  6_final flow/final.tcl
}
set kinds {
  "scan flip-flop swap"
  "register clone"
  "clock tree"
  "hold repair, func"
  "hold repair, shift"
  "slew and load repair"
  "port buffer"
  "timing repair"
  "tie cell"
  "spare cell"
  "scan stitching"
  "other"
  "synthesized"
}

set failed 0
proc fail {message} {
  puts "cell origin: $message"
  incr ::failed
}

if {![file exists $::env(NETLIST)]} {
  puts "cell origin: no netlist $::env(NETLIST)"
  puts "cell origin: FAIL"
  exit 1
}

# synthesized cells, one instance a header line, pins and declarations between
set synthesized {}
set in [open $::env(NETLIST)]
set number 0
set in_cell 0
while {[gets $in line] >= 0} {
  incr number
  if {$in_cell} {
    if {[regexp {^\s*\.\w+\(.*\),?$} $line]} continue
    if {[regexp {^\s*\);$} $line]} {
      set in_cell 0
      continue
    }
  } elseif {[regexp {^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ ""} $name] $master
    set in_cell 1
    continue
  } elseif {[regexp {^\s*(/\*.*\*/|//.*|\s*)$} $line] || [regexp {^\s*(input|output|inout|wire)\s.*;$} $line] ||
            [regexp {^\s*assign\s.*;$} $line] || [regexp {^\s*endmodule\s*$} $line]} {
    continue
  } elseif {[regexp {^module\s} $line]} {
    while {![regexp {\);\s*$} $line] && [gets $in line] >= 0} {
      incr number
    }
    continue
  }
  fail "$::env(NETLIST) line $number not understood: [string range $line 0 79]"
  break
}
close $in
if {![dict size $synthesized]} {
  fail "no cell in $::env(NETLIST)"
}
if {$failed} {
  puts "cell origin: FAIL"
  exit 1
}

foreach {stage flow_script} $stages {
  foreach file [list $results/$stage.odb $flow_script] {
    if {![file exists $file]} {
      fail "no $file"
    }
  }
}
if {$failed} {
  puts "cell origin: FAIL"
  exit 1
}

# cell lists, each from a session of its own
set scratch [file join $results cell_origin]
file mkdir $scratch
set lists {}
foreach {stage flow_script} $stages {
  set list_file $scratch/$stage.txt
  file delete $list_file
  set ::env(DATABASE) $results/$stage.odb
  set ::env(CELL_LIST) $list_file
  if {[catch {exec [info nameofexecutable] -exit $script 2>@1} output] || ![file exists $list_file]} {
    puts $output
    fail "no cell list from $stage.odb"
    break
  }
  set cells {}
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      fail "$list_file: line not understood: $line"
      break
    }
    lassign $fields name master type scan constant
    dict set cells $name [list $master $type $scan $constant]
  }
  close $in
  if {![dict size $cells]} {
    fail "no cell in $stage.odb"
  }
  lappend lists $stage $cells
}
unset ::env(CELL_LIST)
if {$failed} {
  puts "cell origin: FAIL"
  exit 1
}

# filler, decap and tap cells are left out of every count
proc physical {type} {
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# what each stage's script runs
set modes {}
set runs_timing {}
set ports {}
set clones {}
foreach {stage flow_script} $stages {
  set in [open $flow_script]
  set text [read $in]
  close $in
  dict set modes $stage [expr {[regexp {load_stage\s+\S+\s+\$shift_sdc} $text] ? "shift" : "func"}]
  dict set runs_timing $stage [regexp {repair_timing\s+-setup} $text]
  dict set ports $stage [regexp {buffer_ports|insert_buffer} $text]
  dict set clones $stage [regexp {_clone_} $text]
}

proc kind_of {stage name master type} {
  global modes runs_timing ports clones
  if {[regexp {^spare\d+_} $name]} {
    return "spare cell"
  }
  if {[string match CORE_TIE* $type] || [string match TIE* $master]} {
    return "tie cell"
  }
  if {[dict get $clones $stage] && [regexp {_clone_\d+$|_inverter$} $name]} {
    return "register clone"
  }
  if {[regexp {^clk(buf|inv|load)_} $name]} {
    return "clock tree"
  }
  if {[regexp {^hold\d+$} $name]} {
    return "hold repair, [dict get $modes $stage]"
  }
  if {[dict get $ports $stage] && [regexp {^(input|output)\d+$|^\w+_port\d*$} $name]} {
    return "port buffer"
  }
  if {[regexp {^scan_out_gate_\d+$} $name]} {
    return "scan stitching"
  }
  if {[regexp {^(load_slew|wire|max_cap|max_length|fanout)\d+$} $name]} {
    return "slew and load repair"
  }
  # timing-driven placement keeps the buffers of its own slew and load repair under the rebuffer prefix
  if {[regexp {^(rebuffer|remap|split|gate_clone)\d+$} $name]} {
    return [expr {[dict get $runs_timing $stage] ? "timing repair" : "slew and load repair"}]
  }
  return other
}

proc tally {key field {amount 1}} {
  global table
  set count [expr {[dict exists $table $key $field] ? [dict get $table $key $field] : 0}]
  dict set table $key $field [expr {$count + $amount}]
}

proc note_master {key master} {
  global masters
  set count [expr {[dict exists $masters $key $master] ? [dict get $masters $key $master] : 0}]
  dict set masters $key $master [expr {$count + 1}]
}

# the floorplan swaps every plain flip-flop for its scan twin under the same name and adds nothing
set table {}
set masters {}
set origin {}
set placed_as_delay {}
set others {}
set floorplan [dict get $lists 2_1_floorplan]
set swapped 0
set missing {}
set extra {}
dict for {name master} $synthesized {
  if {![dict exists $floorplan $name]} {
    lappend missing $name
    continue
  }
  set now [lindex [dict get $floorplan $name] 0]
  if {$now ne $master} {
    if {[string match DFF* $master] && [string match SDF* $now]} {
      incr swapped
    } else {
      tally [list 2_1_floorplan resized] changed
    }
  }
  dict set origin $name synthesized
}
dict for {name item} $floorplan {
  if {![dict exists $synthesized $name] && ![physical [lindex $item 1]]} {
    lappend extra $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] synthesized cells are not in 2_1_floorplan.odb, such as [lrange $missing 0 2]"
}
if {[llength $extra]} {
  fail "[llength $extra] cells of 2_1_floorplan.odb are not in the synthesized netlist, such as [lrange $extra 0 2]"
}
if {!$swapped} {
  fail "no flip-flop was swapped for its scan twin at the floorplan"
}
if {$failed} {
  puts "cell origin: FAIL, the floorplan database was not made from this netlist"
  exit 1
}
tally [list 2_1_floorplan "scan flip-flop swap"] changed $swapped

# added and removed between consecutive stages
set previous $floorplan
foreach {stage cells} [lrange $lists 2 end] {
  dict for {name item} $cells {
    lassign $item master type scan
    if {[physical $type]} continue
    if {![dict exists $previous $name]} {
      set kind [kind_of $stage $name $master $type]
      dict set origin $name $kind
      if {[regexp {^HB\d} $master] && ![string match "hold repair*" $kind]} {
        dict set placed_as_delay $name "$stage $kind"
      }
      tally [list $stage $kind] added
      tally [list $stage $kind] scan $scan
      note_master [list $stage $kind] $master
      if {$kind eq "other"} {
        lappend others "$stage $name $master"
      }
    } elseif {[lindex [dict get $previous $name] 0] ne $master} {
      tally [list $stage resized] changed
    }
  }
  dict for {name item} $previous {
    if {[physical [lindex $item 1]] || [dict exists $cells $name]} continue
    tally [list $stage [dict get $origin $name]] removed
  }
  set previous $cells
}

# placed cells against synthesized ones, each counted on its own
set final [lindex $lists end]
set placed 0
set left_out 0
dict for {name item} $final {
  if {[physical [lindex $item 1]]} {
    incr left_out
  } else {
    incr placed
  }
}
set difference [expr {$placed - [dict size $synthesized]}]

# figures of the final layout: hold buffers, delay cells by the repair that placed them, flip-flops at a constant;
# the flow frees the delay cells only inside hold repair, which may also resize a port buffer or a rebuffer into one
set figures [dict create placed_cells $placed placed_standard_cells 0 synthesized_cells [dict size $synthesized] hold_buffers 0 \
  hold_buffers_scan_only 0 delay_cells 0 delay_cells_placed_by_other_repair 0 delay_cells_resized_by_hold_repair 0 \
  flip_flops 0 constant_flip_flops 0 spare_cells 0 spare_flip_flops 0 placed_standard_cells_without_spares 0]
set delay_outside {}
set constant_flops {}
dict for {name item} $final {
  lassign $item master type scan constant
  set kind [expr {[dict exists $origin $name] ? [dict get $origin $name] : "synthesized"}]
  if {![physical $type] && $type ne "BLOCK"} {
    dict incr figures placed_standard_cells
    if {$kind eq "spare cell"} {
      dict incr figures spare_cells
    } else {
      dict incr figures placed_standard_cells_without_spares
    }
  }
  if {[string match "hold repair*" $kind]} {
    dict incr figures hold_buffers
    dict incr figures hold_buffers_scan_only $scan
  }
  if {[regexp {^HB\d} $master]} {
    dict incr figures delay_cells
    if {[dict exists $placed_as_delay $name]} {
      dict incr figures delay_cells_placed_by_other_repair
      lappend delay_outside "$name $master ([dict get $placed_as_delay $name])"
    } elseif {![string match "hold repair*" $kind]} {
      dict incr figures delay_cells_resized_by_hold_repair
    }
  }
  if {[string match SDF* $master]} {
    dict incr figures flip_flops
    # a spare flip-flop's data input is tied until a later change uses it
    if {$kind eq "spare cell"} {
      dict incr figures spare_flip_flops
    } elseif {$constant} {
      dict incr figures constant_flip_flops
      lappend constant_flops $name
    }
  }
}

set rows {}
set totals {}
foreach {stage flow_script} $stages {
  foreach kind [concat $kinds resized] {
    if {![dict exists $table [list $stage $kind]]} continue
    set entry [dict get $table [list $stage $kind]]
    foreach field {added removed changed scan} {
      if {![dict exists $entry $field]} {
        dict set entry $field 0
      }
      dict set totals $kind $field [expr {([dict exists $totals $kind $field] ? [dict get $totals $kind $field] : 0) + [dict get $entry $field]}]
    }
    set top {}
    if {[dict exists $masters [list $stage $kind]]} {
      set counted [lsort -integer -decreasing -stride 2 -index 1 [dict get $masters [list $stage $kind]]]
      foreach {master count} [lrange $counted 0 7] {
        lappend top "$master $count"
      }
    }
    lappend rows [list $stage $kind [dict get $entry added] [dict get $entry removed] \
      [expr {[dict get $entry added] - [dict get $entry removed]}] [dict get $entry changed] [dict get $entry scan] [join $top "; "]]
  }
}
set sum 0
foreach kind [concat $kinds resized] {
  if {![dict exists $totals $kind]} continue
  set entry [dict get $totals $kind]
  set net [expr {[dict get $entry added] - [dict get $entry removed]}]
  incr sum $net
  lappend rows [list all $kind [dict get $entry added] [dict get $entry removed] $net [dict get $entry changed] [dict get $entry scan] ""]
}
lappend rows [list all all "" "" $difference "" "" "synthesized [dict size $synthesized], placed $placed"]

set file [output_file runs/cells_added.csv]
set out [open $file w]
puts $out "# generated by scripts/cell_origin.tcl from the stage databases and [file tail $::env(NETLIST)]; filler, decap and tap cells left out"
puts $out "stage,kind,added,removed,net,changed,scan_only,masters"
foreach row $rows {
  puts $out [join [lmap field $row {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $out

puts [format "synthesized cells %d, placed cells %d (%d filler, decap and tap cells left out), difference %d" \
  [dict size $synthesized] $placed $left_out $difference]
set table_file $file
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
  set file [file rootname $::env(OUTPUT)]_figures.csv
} else {
  set file runs/cell_figures.csv
}
set out [open $file w]
puts $out "# generated by scripts/cell_origin.tcl from 6_final.odb and the stage databases before it; filler, decap and tap cells left out"
puts $out "figure,value"
dict for {figure value} $figures {
  puts $out "$figure,$value"
}
close $out

puts [format "scan flip-flops swapped %d" $swapped]
dict for {figure value} $figures {
  puts "figure $figure $value"
}
foreach item [lrange $delay_outside 0 19] {
  puts "delay cell placed by another repair: $item"
}
foreach item [lrange $constant_flops 0 19] {
  puts "flip-flop at a constant: $item"
}
foreach kind $kinds {
  if {![dict exists $totals $kind] || $kind eq "scan flip-flop swap"} continue
  set entry [dict get $totals $kind]
  puts [format "%-22s added %6d removed %6d net %6d%s" $kind [dict get $entry added] [dict get $entry removed] \
    [expr {[dict get $entry added] - [dict get $entry removed]}] \
    [expr {[dict get $entry scan] ? ", [dict get $entry scan] of them feed scan inputs alone" : ""}]]
}
if {[dict exists $totals resized]} {
  puts [format "%-22s %6d cells given another master" resized [dict get $totals resized changed]]
}
foreach item [lrange $others 0 19] {
  puts "other: $item"
}
if {$sum != $difference} {
  fail "the kinds add up to $sum, not to the difference of $difference"
}
if {$failed} {
  puts "cell origin: FAIL"
  exit 1
}
puts "cell origin: kinds add up to $difference, written to $table_file and $file"
