source flow/settings.tcl
source flow/broadcast.tcl
source flow/scan.tcl
load_stage 3_3_repair
estimate_parasitics -placement

# loads spread wider than this get a register of their own, and half as wide where the register's paths are short of slack
set clone_span 60.0
set clone_slack 50.0
set clone_inverter INVx2_ASAP7_75t_R

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# halves a group of loads across its longer side until every part spans at most the given length
proc split_loads {loads span} {
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $span] [split_loads [lrange $sorted $half end] $span]]
}

proc centroid {loads} {
  set count [llength $loads]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]] / $count}]
  return [list $x $y]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# a cluster's loads on the output net of its register, and through one inverter where they take the other polarity
proc connect_cluster {driver net loads x y} {
  global block clone_inverter
  set inverted {}
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    if {[lindex $load 1]} {
      lappend inverted $iterm
    } else {
      $iterm connect $net
    }
  }
  if {![llength $inverted]} return
  set name [$driver getName]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $clone_inverter] ${name}_inverter]
  place_at $inverter $x $y
  set output [odb::dbNet_create $block ${name}_inverted]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  foreach iterm $inverted {
    $iterm connect $output
  }
}

# clusters from placed locations and slack, all taken before the first edit
set plans {}
set out [open $reports/3_4_clone.txt w]
foreach register [broadcast_registers] {
  set name [$register getName]
  lassign [fanout_tree $register] loads tree
  set slack [register_slack $register]
  set span [expr {$slack ne "" && $slack < $clone_slack ? $clone_span / 2 : $clone_span}]

  # scan successors stay on the original, so the chains keep their order
  set scan {}
  set functional {}
  foreach load $loads {
    lassign $load iterm inverted
    lassign [inst_center [$iterm getInst]] x y
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan [list $iterm $inverted $x $y]
    } else {
      lappend functional [list $iterm $inverted $x $y]
    }
  }
  set clusters [split_loads $functional $span]
  puts $out [format "%-48s loads %4d slack %7s clusters %d" $name [llength $loads] $slack [llength $clusters]]
  if {[llength $clusters] > 1} {
    lappend plans [list $register $tree $scan $clusters]
  }
}
close $out

set cloned {}
foreach plan $plans {
  lassign $plan register tree scan clusters
  set name [$register getName]

  # the original keeps the cluster nearest to it
  lassign [inst_center $register] register_x register_y
  set ranked {}
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    lappend ranked [list [expr {hypot($x - $register_x, $y - $register_y)}] $cluster]
  }
  set ranked [lsort -real -index 0 $ranked]

  set root [[register_output $register] getNet]
  set tree_nets {}
  foreach cell $tree {
    lappend tree_nets [[$cell findITerm Y] getNet]
  }

  set index 0
  foreach item $ranked {
    set cluster [lindex $item 1]
    lassign [centroid $cluster] x y
    if {$index == 0} {
      connect_cluster $register $root [concat $cluster $scan] $register_x $register_y
    } else {
      set clone [odb::dbInst_create $block [$register getMaster] ${name}_clone_$index]
      place_at $clone $x $y
      set net [odb::dbNet_create $block ${name}_clone_${index}_output]
      [register_output $clone] connect $net
      connect_cluster $clone $net $cluster $x $y
      lappend cloned [list $clone $register]
    }
    incr index
  }

  # the old buffer tree now drives nothing
  foreach cell $tree {
    odb::dbInst_destroy $cell
  }
  foreach net $tree_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# inputs last, because a clone's scan input can sit on the tree of another broadcast register
foreach pair $cloned {
  lassign $pair clone register
  foreach pin {D CLK SE} {
    set net [[$register findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$clone findITerm $pin] connect $net
    }
  }
}
puts "clone: [llength $cloned] clones of [llength $plans] registers"

# the chain successor of a net: a scan input or a scan output gate, behind buffers and inverters
proc chain_successor {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
          lappend found ""
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "a scan chain branches or breaks at net [$net getName]"
  }
  return [lindex $found 0]
}

# the chains walked from each scan input port
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain {}
    set inst [chain_successor [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$inst ne ""} {
      lappend chain $inst
      set inst [chain_successor [[register_output $inst] getNet]]
    }
    dict set chains $index $chain
  }
  return $chains
}

# each clone joins the end of the shortest core chain, so scan reaches every flip-flop and the chains stay balanced
set lengths {}
dict for {index chain} [scan_chains] {
  if {$index != $scan_apb_chain} {
    dict set lengths $index [llength $chain]
  }
}
foreach pair $cloned {
  set clone [lindex $pair 0]
  set shortest [lindex [lsort -integer -stride 2 -index 1 $lengths] 0]
  set gate [$block findInst scan_out_gate_$shortest]
  [$clone findITerm SI] connect [[$gate findITerm A] getNet]
  [$gate findITerm A] connect [[register_output $clone] getNet]
  dict incr lengths $shortest
}

# the stitching record again, from the netlist
set out [open $reports/scan_chains.txt w]
dict for {index chain} [scan_chains] {
  puts $out "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $out

# legalize and re-time
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set out [open $reports/3_4_clone.txt a]
foreach register [concat [broadcast_registers] [lmap pair $cloned {lindex $pair 0}]] {
  lassign [fanout_tree $register] loads
  puts $out [format "%-56s loads %4d slack %7s" [$register getName] [llength $loads] [register_slack $register]]
}
close $out
report_stage 3_4_clone
save_stage 3_4_clone 1
