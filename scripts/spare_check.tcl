source flow/scan.tcl
source flow/spare_rules.tcl

proc stop {message} {
  puts "spare check: $message"
  puts "spare check: FAIL"
  exit 1
}

set findings {}
proc finding {name message} {
  lappend ::findings "$name: $message"
}

proc plain_name {name} {
  return [string trimright [string map {\\ ""} $name]]
}

foreach variable {DATABASE NETLIST PLAN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  if {![file isfile $::env($variable)]} {
    stop "no $variable $::env($variable)"
  }
}
set cells_file [expr {[info exists ::env(OUTPUT_CELLS)] && $::env(OUTPUT_CELLS) ne "" ? $::env(OUTPUT_CELLS) : "runs/spare_cells.csv"}]
set reach_file [expr {[info exists ::env(OUTPUT_REACH)] && $::env(OUTPUT_REACH) ne "" ? $::env(OUTPUT_REACH) : "runs/spare_reach.csv"}]

set gate_kinds {}
foreach {kind master count} $spare_mix {
  lappend gate_kinds $kind
}
set kinds [concat $gate_kinds flop tie_hi tie_lo]

# the plan as the spare stage inserted it
set plan {}
set in [open $::env(PLAN)]
set header ""
set line_number 0
while {[gets $in line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {$header eq ""} {
    set header $line
    if {$header ne "cluster,region,instance,kind,master,x,y,orient"} {
      stop "$::env(PLAN): header not known: [string range $line 0 99]"
    }
    continue
  }
  set fields [split $line ,]
  lassign $fields cluster region name kind master x y orient
  if {[llength $fields] != 8 || ![regexp {^(spare\d+)_(.+)_\d+$} $name -> name_cluster name_kind] ||
      $name_cluster ne $cluster || $name_kind ne $kind || $kind ni $kinds || $master eq "" || $region eq "" ||
      ![string is double -strict $x] || ![string is double -strict $y] || $orient eq ""} {
    stop "$::env(PLAN) line $line_number not understood: [string range $line 0 99]"
  }
  if {[dict exists $plan $name]} {
    stop "$::env(PLAN) line $line_number: $name is planned twice"
  }
  dict set plan $name [dict create cluster $cluster region $region kind $kind master $master x $x y $y orient $orient]
}
close $in
if {![dict size $plan]} {
  stop "$::env(PLAN) plans no spare cell"
}

# eco mode: USED lists the spares that a metal-only change connected. They must stand where the plan put them, with
# the planned master, and are excused the rules of unused spares. Every other spare keeps all its rules
set used {}
set eco_mode [expr {[info exists ::env(USED)] && $::env(USED) ne ""}]
if {$eco_mode} {
  if {![file isfile $::env(USED)]} {
    stop "no USED $::env(USED)"
  }
  set in [open $::env(USED)]
  set header ""
  set line_number 0
  while {[gets $in line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "instance,kind,master,x_um,y_um,orientation,function"} {
        stop "$::env(USED): header not known: [string range $line 0 99]"
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields name kind master x y orient
    set function [join [lrange $fields 6 end] ,]
    if {[llength $fields] < 7 || $name eq "" || $kind eq "" || $master eq "" || ![string is double -strict $x] ||
        ![string is double -strict $y] || $orient eq "" || [string trim $function] eq ""} {
      stop "$::env(USED) line $line_number not understood: [string range $line 0 99]"
    }
    if {[dict exists $used $name]} {
      stop "$::env(USED) line $line_number: $name is listed twice"
    }
    dict set used $name 1
    if {![dict exists $plan $name]} {
      finding $name "listed as used but not a planned spare"
      continue
    }
    set entry [dict get $plan $name]
    if {$kind ne [dict get $entry kind] || $master ne [dict get $entry master]} {
      finding $name "listed as used as $kind $master, planned as [dict get $entry kind] [dict get $entry master]"
    }
    if {abs($x - [dict get $entry x]) > 0.0015 || abs($y - [dict get $entry y]) > 0.0015 || $orient ne [dict get $entry orient]} {
      finding $name [format "listed as used at %.3f %.3f %s, planned at %.3f %.3f %s" $x $y $orient \
        [dict get $entry x] [dict get $entry y] [dict get $entry orient]]
    }
  }
  close $in
  if {![dict size $used]} {
    stop "$::env(USED) lists no spare"
  }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set database [file tail $::env(DATABASE)]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# presence, master, place, orientation and status
set spares {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match spare* $name]} {
    dict set spares $name $inst
    if {![dict exists $plan $name]} {
      finding $name "in $database but not in the plan"
    }
  }
}
dict for {name entry} $plan {
  if {![dict exists $spares $name]} {
    finding $name "not in the database $database"
    continue
  }
  set inst [dict get $spares $name]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $entry master]} {
    finding $name "master $master, planned [dict get $entry master]"
  }
  # the plan gives places to 1 nm, and a move of one site is 54 nm
  lassign [$inst getLocation] x y
  if {abs([um $x] - [dict get $entry x]) > 0.0015 || abs([um $y] - [dict get $entry y]) > 0.0015} {
    finding $name [format "placed at %.3f %.3f, planned at %.3f %.3f" [um $x] [um $y] [dict get $entry x] [dict get $entry y]]
  }
  if {[$inst getOrient] ne [dict get $entry orient]} {
    finding $name "orientation [$inst getOrient], planned [dict get $entry orient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    finding $name "placement status [$inst getPlacementStatus], not fixed"
  }
}

proc cluster_of {name} {
  set cluster ""
  regexp {^(spare\d+)_} $name -> cluster
  return $cluster
}

proc signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# the cluster whose tie cell alone drives a net, or a reason why none does
proc tie_cluster {net} {
  if {$net eq "NULL"} {
    return [list "" "is unconnected"]
  }
  if {[llength [$net getBTerms]]} {
    return [list "" "is on port net [plain_name [$net getName]]"]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return [list "" "is on net [plain_name [$net getName]] with [llength $drivers] drivers"]
  }
  set driver [[lindex $drivers 0] getInst]
  set name [plain_name [$driver getName]]
  if {![regexp {^(spare\d+)_tie_(hi|lo)_\d+$} $name -> cluster] || ![string match TIE* [[$driver getMaster] getName]]} {
    return [list "" "is on net [plain_name [$net getName]], driven by $name"]
  }
  return [list $cluster ""]
}

proc tied_to_own {name iterm} {
  lassign [tie_cluster [$iterm getNet]] cluster reason
  if {$cluster eq ""} {
    finding $name "input [[$iterm getMTerm] getName] $reason, not on a tie net of [cluster_of $name]"
  } elseif {$cluster ne [cluster_of $name]} {
    finding $name "input [[$iterm getMTerm] getName] is tied by a tie cell of $cluster, not of [cluster_of $name]"
  }
}

# the driver of a scan hop, through buffers, inverters and delay cells, as the scan record traces it
proc hop_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list open ""]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master] || [string match spare* [$inst getName]]} {
      return [list cell "[plain_name [$inst getName]] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list cell "more than 32 buffers"]
}

# chains traced from each scan_out gate back to their scan input port
set chain_of {}
set chain_members {}
set chain_start {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL"} {
    dict set chain_start $index "no scan_out gate"
    continue
  }
  set chain {}
  lassign [hop_driver [[$gate findITerm A] getNet]] kind object
  while {$kind eq "flop" && [llength $chain] < 100000} {
    if {[dict exists $chain_of [$object getName]]} {
      set kind cell
      set object "[plain_name [$object getName]] a second time"
      break
    }
    dict set chain_of [$object getName] $index
    lappend chain $object
    lassign [hop_driver [[$object findITerm SI] getNet]] kind object
  }
  set chain [lreverse $chain]
  dict set chain_members $index $chain
  switch $kind {
    port {
      set reason [expr {$object eq "scan_in\[$index\]" ? "" : "starts at port $object"}]
    }
    open {
      set reason "starts at an undriven net[expr {$object eq "" ? "" : " [plain_name $object]"}]"
    }
    default {
      set reason "passes through $object"
    }
  }
  dict set chain_start $index $reason
}
if {![dict size $chain_of]} {
  stop "no scan chain found in $database"
}

# the scan inputs and scan_out gates that a flip-flop output reaches through buffers, and any other load
proc scan_loads {net} {
  set reached {}
  set other {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend other "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && ![string match spare* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
          lappend other "[pin_name $iterm], a buffer without a load"
        }
        lappend pending $output
      } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        lappend reached $iterm
      } else {
        lappend other [pin_name $iterm]
      }
    }
  }
  return [list $reached $other]
}

# the leaf driver of a clock pin and the clock gates between it and port clk, or a reason. The leaf driver is a clock
# tree buffer, or a clock gate whose branch the tree builder left without a buffer, so that the gate drives its
# registers itself; either way the path reaches port clk through at least one clock tree buffer
proc clock_path {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "" "" "CLK is unconnected"]
  }
  if {[llength [$net getBTerms]]} {
    return [list "" "" "CLK is on the port net [plain_name [$net getName]], not on a leaf of the clock tree"]
  }
  set leaf ""
  set gates {}
  set inverted 0
  set buffers 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      if {$port ne "clk"} {
        return [list $leaf $gates "CLK traces to port $port, not clk"]
      }
      if {$inverted % 2} {
        return [list $leaf $gates "CLK traces to port clk through $inverted inverters"]
      }
      if {$buffers == 0} {
        return [list $leaf $gates "CLK traces to port clk through no clock tree buffer"]
      }
      return [list $leaf $gates ""]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list $leaf $gates "CLK net [plain_name [$net getName]] has no driver"]
    }
    set inst [$driver getInst]
    set name [plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$leaf eq ""} {
      if {![string match ICG* $master] && (![regexp {^(BUF|INV|CKINV)} $master] || ![regexp {^clk(buf|inv)_} $name])} {
        return [list "" "" "CLK is driven by $name ($master), neither a clock tree buffer nor a clock gate"]
      }
      set leaf $name
    }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {[regexp {^clk(buf|inv)_} $name]} {
        incr buffers
      }
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inverted
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      lappend gates $name
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $leaf $gates "CLK path passes through $name ($master)"]
    }
    if {$net eq "NULL"} {
      return [list $leaf $gates "CLK path is open at $name"]
    }
  }
  return [list $leaf $gates "CLK path is longer than 64 cells"]
}

# the scan enable pin reaches port scan_en through buffers, where repair may have put pairs of inverters
proc enable_reason {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "SE is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne "scan_en"} {
        return "SE traces to port [$bterm getName], not scan_en"
      }
      return [expr {$inverted % 2 ? "SE traces to port scan_en through $inverted inverters" : ""}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "SE net [plain_name [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return "SE path passes through [plain_name [$inst getName]] ($master)"
    }
    if {[string match INV* $master]} {
      incr inverted
    }
    set net [[$inst findITerm A] getNet]
  }
  return "SE path is longer than 64 cells"
}

# connections by kind
set flop_records {}
dict for {name inst} $spares {
  if {![dict exists $plan $name]} continue
  set kind [dict get $plan $name kind]
  set cluster [cluster_of $name]
  switch $kind {
    tie_hi - tie_lo {
      foreach iterm [$inst getITerms] {
        if {![signal_pin $iterm] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          finding $name "drives port [$bterm getName]"
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          set load_name [plain_name [[$load getInst] getName]]
          if {![$load isInputSignal] || ![string match spare* $load_name] || [cluster_of $load_name] ne $cluster} {
            finding $name "drives [pin_name $load], which is not an input of a spare of $cluster"
          }
        }
      }
    }
    flop {
      if {![dict exists $used $name]} {
        tied_to_own $name [$inst findITerm D]
      } elseif {[lindex [tie_cluster [[$inst findITerm D] getNet]] 0] ne ""} {
        finding $name "listed as used, but D is still on a tie net"
      }
      lassign [clock_path [$inst findITerm CLK]] leaf gates reason
      if {$reason ne ""} {
        finding $name $reason
      }
      # control clusters keep their flip-flop on an ungated leaf, so that it loads in every cycle
      if {[dict get $plan $name region] in $::spare_ungated_regions && [llength $gates]} {
        finding $name "in a [dict get $plan $name region] cluster, but clocked through [join $gates { and }]"
      }
      set reason [enable_reason [$inst findITerm SE]]
      if {$reason ne ""} {
        finding $name $reason
      }
      set chain ""
      set position ""
      if {![dict exists $chain_of [$inst getName]]} {
        finding $name "on no scan chain traced from a scan_out gate"
      } else {
        set chain [dict get $chain_of [$inst getName]]
        set members [dict get $chain_members $chain]
        set position [expr {[lsearch -exact [lmap member $members {$member getName}] [$inst getName]] + 1}]
        if {[dict get $chain_start $chain] ne ""} {
          finding $name "on chain $chain, which does not start at port scan_in\[$chain\]: it [dict get $chain_start $chain]"
        }
        if {$position < [llength $members]} {
          set expected [[lindex $members $position] findITerm SI]
        } else {
          set expected [[$block findInst scan_out_gate_$chain] findITerm A]
        }
        set expected [pin_name $expected]
        lassign [scan_loads [[$inst findITerm QN] getNet]] reached other
        if {![dict exists $used $name]} {
          foreach load $other {
            finding $name "QN loads $load, which is not a scan input"
          }
        }
        set reached [lmap load $reached {pin_name $load}]
        foreach load $reached {
          if {$load ne $expected} {
            finding $name "QN loads $load, which does not follow it on chain $chain"
          }
        }
        if {$expected ni $reached} {
          finding $name "QN does not reach $expected, which follows it on chain $chain"
        }
      }
      dict set flop_records $name [list $leaf [expr {[llength $gates] ? [join $gates " "] : "ungated"}] $chain $position]
    }
    default {
      if {[dict exists $used $name]} {
        set driven 0
        set loaded 0
        foreach iterm [$inst getITerms] {
          if {![signal_pin $iterm] || [$iterm getNet] eq "NULL"} continue
          if {[$iterm isInputSignal] && [lindex [tie_cluster [$iterm getNet]] 0] eq ""} {
            set driven 1
          } elseif {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            set loaded 1
          }
        }
        if {!$driven || !$loaded} {
          finding $name "listed as used, but [expr {$driven ? "its output is open" : "every input is tied"}]"
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![signal_pin $iterm]} continue
        if {[$iterm isInputSignal]} {
          tied_to_own $name $iterm
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          set loads {}
          foreach other [$net getITerms] {
            if {$other ne $iterm} {
              lappend loads [pin_name $other]
            }
          }
          foreach bterm [$net getBTerms] {
            lappend loads "port [$bterm getName]"
          }
          if {[llength $loads]} {
            finding $name "output [[$iterm getMTerm] getName] is not open: it reaches [join [lrange $loads 0 2] {, }]"
          }
        }
      }
    }
  }
}

# the netlist: each statement up to its semicolon; spare cells keep their pins, every net counts its connections
set in [open $::env(NETLIST)]
set text [read $in]
close $in
set text [regsub -all {/\*.*?\*/} $text ""]
set text [regsub -all {//[^\n]*} $text ""]
set netlist_spares {}
set net_uses {}
set ports {}
set instances 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule"} continue
  if {[regexp {^(endmodule\s+)?module\s} $statement]} continue
  if {[regexp {^(input|output|inout)\s+(\[[^\]]*\]\s*)?(.*)$} $statement -> direction range names]} {
    foreach port [split $names ,] {
      dict set ports [plain_name $port] 1
    }
    continue
  }
  if {[regexp {^wire\s} $statement]} continue
  if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
    foreach side [list $left $right] {
      dict incr net_uses [plain_name $side]
    }
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$} $statement -> master name body]} {
    stop "$::env(NETLIST): statement not understood: [string range $statement 0 99]"
  }
  incr instances
  set name [plain_name $name]
  set pins {}
  # a pin takes one net or, on the macros' buses, a concatenation of nets
  set connections [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s|[^(){}\s])*)\s*\)} $body]
  if {[llength $connections] != 3 * [regexp -all {\.\w+\s*\(} $body]} {
    stop "$::env(NETLIST): pins of $name not understood: [string range $body 0 99]"
  }
  foreach {match pin net} $connections {
    set nets [lmap part [split [string trim $net "{}"] ,] {plain_name [string trim $part]}]
    foreach part $nets {
      if {$part ne ""} {
        dict incr net_uses $part
      }
    }
    dict set pins $pin [join $nets ,]
  }
  if {[string match spare* $name]} {
    dict set netlist_spares $name [list $master $pins]
  }
}
if {!$instances} {
  stop "no cell in $::env(NETLIST)"
}
set netlist [file tail $::env(NETLIST)]

# the netlist agrees with the database for every spare
dict for {name item} $netlist_spares {
  if {![dict exists $plan $name]} {
    finding $name "in $netlist but not in the plan"
  }
}
dict for {name entry} $plan {
  if {![dict exists $netlist_spares $name]} {
    finding $name "not in the netlist $netlist"
    continue
  }
  lassign [dict get $netlist_spares $name] master pins
  if {![dict exists $spares $name]} continue
  set inst [dict get $spares $name]
  if {$master ne [[$inst getMaster] getName]} {
    finding $name "master $master in $netlist, [[$inst getMaster] getName] in $database"
  }
  foreach iterm [$inst getITerms] {
    if {![signal_pin $iterm]} continue
    set pin [[$iterm getMTerm] getName]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [plain_name [[$iterm getNet] getName]]}]
    set written [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$written ne $net} {
      finding $name "pin $pin on '$written' in $netlist, on '$net' in $database"
    }
    if {[dict get $entry kind] in $gate_kinds && ![dict exists $used $name] && [$iterm isOutputSignal] && $written ne "" &&
        ([dict get $net_uses $written] > 1 || [dict exists $ports [regsub {\[\d+\]$} $written ""]])} {
      finding $name "output $pin reaches other pins in $netlist over net $written"
    }
  }
}

# logic cells counted for reach: ties hold no logic that a change alters, so the cells that read them count instead
set logic {}
set measured 0
set channels [spare_channels $block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller] || ![$inst isPlaced]} continue
  set name [plain_name [$inst getName]]
  if {[string match spare* $name]} continue
  incr measured
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $name $x $y [spare_in_channel $channels $x $y]]
}
if {!$measured} {
  stop "no placed logic cell in $database"
}

# spare gates and flip-flops as the boxes they cover, abutting cells on one row joined
set rows {}
set usable {}
dict for {name inst} $spares {
  if {![regexp {^spare\d+_(.+)_\d+$} $name -> kind] || $kind ni [concat $gate_kinds flop] || ![$inst isPlaced]} continue
  if {[dict exists $used $name]} continue
  set box [$inst getBBox]
  dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  lappend usable [list $name $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $usable]} {
  stop "no placed spare gate or flip-flop in $database"
}
set boxes {}
dict for {row spans} $rows {
  lassign $row y0 y1
  set current ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$current ne "" && $x0 <= [lindex $current 1]} {
      lset current 1 [expr {max([lindex $current 1], $x1)}]
    } else {
      if {$current ne ""} {
        lappend boxes [list [lindex $current 0] $y0 [lindex $current 1] $y1]
      }
      set current [list $x0 $x1]
    }
  }
  lappend boxes [list [lindex $current 0] $y0 [lindex $current 1] $y1]
}

# boxes in square bins, searched ring by ring outward from a cell's bin
set bin [expr {round(10.0 * $dbu)}]
set bins {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins "$bx $by" $box
    }
  }
}
set die [$block getDieArea]
set rings [expr {max([$die xMax], [$die yMax]) / $bin + 2}]
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {hypot(max($x0 - $x, $x - $x1, 0), max($y0 - $y, $y - $y1, 0))}]
}
proc nearest_spare {x y} {
  global bins bin rings
  set cx [expr {$x / $bin}]
  set cy [expr {$y / $bin}]
  set best -1
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
      set step [expr {abs($bx - $cx) == $ring ? 1 : 2 * $ring}]
      for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by $step} {
        if {![dict exists $bins "$bx $by"]} continue
        foreach box [dict get $bins "$bx $by"] {
          set distance [box_distance $box $x $y]
          if {$best < 0 || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    # every box not yet seen lies beyond this ring
    if {$best >= 0 && $best <= $ring * $bin} break
  }
  return $best
}

# reach of the logic cells outside the SRAM channels
set reach_limit [expr {$spare_reach * $dbu}]
set outside 0
set worst -1
set worst_cell ""
set beyond {}
foreach cell $logic {
  lassign $cell name x y in_channel
  if {$in_channel} continue
  incr outside
  set distance [nearest_spare $x $y]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell $name
  }
  if {$distance > $reach_limit} {
    lappend beyond [list $name [um $distance]]
  }
}
foreach item [lsort -real -decreasing -index 1 $beyond] {
  lassign $item name distance
  finding $name [format "%.2f um from the nearest spare cell, beyond the reach of %.1f um" $distance $spare_reach]
}

# the pool's control registers and the spares within the pool reach, by kind; names are matched without the
# escapes that the database puts before the brackets of a bit index, which the pattern does not expect
set pool_points {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp $spare_pool_registers [plain_name [$inst getName]]]} {
    set box [$inst getBBox]
    lappend pool_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $pool_points]} {
  stop "no register of $database matches the pool's control register pattern"
}
set pool_limit [expr {$spare_pool_reach * $dbu}]
set pool_have {}
foreach spare $usable {
  lassign $spare name kind x0 y0 x1 y1
  foreach point $pool_points {
    lassign $point px py
    if {[box_distance [list $x0 $y0 $x1 $y1] $px $py] <= $pool_limit} {
      dict incr pool_have $kind
      break
    }
  }
}
foreach {kind need} $spare_pool_needs {
  set have [expr {[dict exists $pool_have $kind] ? [dict get $pool_have $kind] : 0}]
  if {$have < $need && !$eco_mode} {
    finding pool "short of $kind, $have within $spare_pool_reach um of the pool's control registers and $need needed"
  }
}

# spares within the reach of each unit's cells, a record without a bar
set units {u_array u_requant u_act_feed u_weight_feed u_act_mem u_weight_mem u_pool u_intake u_sequencer u_apb u_regs}
# bins wider than the reach by more than half a spare cell, so that the bins around a spare's own hold every cell
# within the reach of its box
set unit_bin [expr {round(($spare_reach + 5.0) * $dbu)}]
set unit_points {}
foreach cell $logic {
  lassign $cell name x y
  if {[regexp {^(u_\w+)\.} $name -> unit] && $unit in $units} {
    dict lappend unit_points $unit [expr {$x / $unit_bin}] [expr {$y / $unit_bin}] $x $y
  }
}
set unit_table {}
foreach unit $units {
  if {![dict exists $unit_points $unit]} {
    stop "no placed cell of $unit in $database"
  }
  set grid {}
  foreach {bx by x y} [dict get $unit_points $unit] {
    dict lappend grid "$bx $by" [list $x $y]
  }
  foreach spare $usable {
    lassign $spare name kind x0 y0 x1 y1
    set near 0
    for {set bx [expr {($x0 + $x1) / 2 / $unit_bin - 1}]} {$bx <= ($x0 + $x1) / 2 / $unit_bin + 1 && !$near} {incr bx} {
      for {set by [expr {($y0 + $y1) / 2 / $unit_bin - 1}]} {$by <= ($y0 + $y1) / 2 / $unit_bin + 1 && !$near} {incr by} {
        if {![dict exists $grid "$bx $by"]} continue
        foreach point [dict get $grid "$bx $by"] {
          if {[box_distance [list $x0 $y0 $x1 $y1] {*}$point] <= $reach_limit} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      dict incr unit_table "$unit $kind"
    }
  }
}

# clusters as they stand
set clusters {}
set cluster_counts {}
set cluster_flops {}
dict for {name inst} $spares {
  if {![dict exists $plan $name]} continue
  set cluster [dict get $plan $name cluster]
  set box [$inst getBBox]
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [dict create region [dict get $plan $name region] box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  lassign [dict get $clusters $cluster box] x0 y0 x1 y1
  dict set clusters $cluster box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  dict incr cluster_counts "$cluster [dict get $plan $name kind]"
  if {[dict exists $flop_records $name]} {
    dict lappend cluster_flops $cluster [dict get $flop_records $name]
  }
}

# figures
proc count_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
set by_kind {}
dict for {name inst} $spares {
  if {[regexp {^spare\d+_(.+)_\d+$} $name -> kind]} {
    dict incr by_kind $kind
  }
}
puts "spare check: [dict size $clusters] clusters, [dict size $spares] spare cells in $database, [dict size $plan] planned"
puts "spare check: [join [lmap kind $kinds {format "%s %d" $kind [count_of $by_kind $kind]}] {, }]"
puts [format "spare check: reach: %d logic cells, %d outside the SRAM channels, worst %.2f um (%s), %d beyond %.1f um" \
  $measured $outside [um $worst] $worst_cell [llength $beyond] $spare_reach]
puts "spare check: [llength $pool_points] pool control registers; within $spare_pool_reach um, have of need: [join \
  [lmap {kind need} $spare_pool_needs {format "%s %d/%d" $kind [count_of $pool_have $kind] $need}] {, }][expr {$eco_mode ? \
  " (spares left, a record)" : ""}]"
if {$eco_mode} {
  set used_by_kind {}
  dict for {name item} $used {
    if {[dict exists $plan $name]} {
      dict incr used_by_kind [dict get $plan $name kind]
    }
  }
  puts "spare check: [dict size $used] used by the change ([file tail $::env(USED)]): [join [lmap kind $kinds {format "%s %d" $kind \
    [count_of $used_by_kind $kind]}] {, }]; reach, pool and units count the spares left"
  dict for {name item} $used {
    if {![dict exists $spares $name]} continue
    set inst [dict get $spares $name]
    lassign [$inst getLocation] x y
    puts [format "spare check: used %s: %s at %.3f %.3f %s, %s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] \
      [expr {[lsearch -glob $findings "$name: *"] < 0 ? "as planned" : "see its findings"}]]
  }
}
foreach unit $units {
  puts "spare check: $unit: [join [lmap kind [concat $gate_kinds flop] {format "%s %d" $kind [count_of $unit_table "$unit $kind"]}] {, }]"
}

# records, written whatever the result so that a failing layout's figures and cells beyond the reach can be read
set result [expr {[llength $findings] ? "FAIL with [llength $findings] findings" : "every rule held"}]
file mkdir [file dirname $cells_file]
set out [open $cells_file w]
puts $out "# generated by scripts/spare_check.tcl from $database, $netlist and [file tail $::env(PLAN)] ($result): one row a\
  cluster, centre in um"
puts $out "cluster,region,x,y,[join [concat $gate_kinds flop tie_hi tie_lo] ,],clock_leaf,clock_gate,chain,position"
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set entry [dict get $clusters $cluster]
  lassign [dict get $entry box] x0 y0 x1 y1
  set row [list $cluster [dict get $entry region] [format %.2f [um [expr {($x0 + $x1) / 2.0}]]] [format %.2f [um [expr {($y0 + $y1) / 2.0}]]]]
  foreach kind [concat $gate_kinds flop tie_hi tie_lo] {
    lappend row [count_of $cluster_counts "$cluster $kind"]
  }
  set flops [expr {[dict exists $cluster_flops $cluster] ? [dict get $cluster_flops $cluster] : {}}]
  foreach field {0 1 2 3} {
    lappend row [join [lmap flop $flops {lindex $flop $field}] " "]
  }
  puts $out [join $row ,]
}
close $out

file mkdir [file dirname $reach_file]
set out [open $reach_file w]
puts $out "# generated by scripts/spare_check.tcl from $database ($result): reach of the logic cells outside the SRAM\
  channels (ties, fill, decap and taps left out) to the nearest spare gate or flip-flop, spares near the pool's control registers,\
  and spares near each unit; um"
puts $out "section,name,value,limit,[join [concat $gate_kinds flop] ,]"
set blank [string repeat , [llength [concat $gate_kinds flop]]]
puts $out "reach,logic cells,$measured,$blank"
puts $out "reach,outside the SRAM channels,$outside,$blank"
puts $out "reach,worst distance,[format %.2f [um $worst]],$spare_reach$blank"
puts $out "reach,farthest cell,$worst_cell,$blank"
puts $out "reach,cells beyond,[llength $beyond],0$blank"
foreach item [lsort -real -decreasing -index 1 $beyond] {
  lassign $item name distance
  puts $out "beyond,$name,[format %.2f $distance],$spare_reach$blank"
}
puts $out "pool,control registers,[llength $pool_points],$blank"
foreach {label table} [list have $pool_have need [dict create {*}$spare_pool_needs]] {
  puts $out "pool,$label within $spare_pool_reach,,,[join [lmap kind [concat $gate_kinds flop] {count_of $table $kind}] ,]"
}
foreach unit $units {
  puts $out "unit,$unit,,,[join [lmap kind [concat $gate_kinds flop] {count_of $unit_table "$unit $kind"}] ,]"
}
close $out
puts "spare check: written to $cells_file and $reach_file"

# spares left by kind within the reach of each unit's cells, in the whole block, and those the change used
if {$eco_mode} {
  set left_file [expr {[info exists ::env(OUTPUT_LEFT)] && $::env(OUTPUT_LEFT) ne "" ? $::env(OUTPUT_LEFT) : "runs/spares_left.csv"}]
  set left_by_kind {}
  foreach spare $usable {
    dict incr left_by_kind [lindex $spare 1]
  }
  file mkdir [file dirname $left_file]
  set out [open $left_file w]
  puts $out "# generated by scripts/spare_check.tcl from $database, [file tail $::env(USED)] and [file tail $::env(PLAN)] ($result):\
    spare gates and flip-flops left unused, by kind, within $spare_reach um of each unit's cells and in the whole block, and\
    those that the change used"
  puts $out "group,[join [concat $gate_kinds flop] ,]"
  foreach unit $units {
    puts $out "$unit,[join [lmap kind [concat $gate_kinds flop] {count_of $unit_table "$unit $kind"}] ,]"
  }
  puts $out "block,[join [lmap kind [concat $gate_kinds flop] {count_of $left_by_kind $kind}] ,]"
  puts $out "used,[join [lmap kind [concat $gate_kinds flop] {count_of $used_by_kind $kind}] ,]"
  close $out
  puts "spare check: spares left written to $left_file"
}

if {[llength $findings]} {
  foreach line $findings {
    puts "spare check: $line"
  }
  puts "spare check: [llength $findings] [expr {[llength $findings] == 1 ? "finding" : "findings"}]"
  puts "spare check: FAIL"
  exit 1
}
puts "spare check: every rule holds"
