source flow/settings.tcl

# functional ECO 1: a zero-weight window with kept entries is walked a second time with unit weights.
# the logic difference of the patched pool is added as new cells on release 1.1's routed database; no start
# cell is moved or removed, and only the nets whose pins change are routed again
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(START_DATABASE)
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set prefix u_pool.eco1

# registers by their synthesized names, without the cell suffix and the database's escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict lappend registers $register $inst
  }
}

proc register {name} {
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

# every flip-flop is a scan cell with an inverted output
proc inverted {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no QN net"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set added {}
set touched {}
set anchors [dict create]

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# a new cell whose inputs are the given nets, in pin order; returns its output net. a cell with an anchor is placed
# beside that instance, the others near their loads
proc gate {name master inputs {anchor {}}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell ${::prefix}_$name]
  set net [odb::dbNet_create $::block ${::prefix}_${name}_out]
  set pins [lmap term [$cell getMTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
    $term getName
  }]
  if {[llength $pins] != [llength $inputs]} {
    error "$master has inputs $pins, not [llength $inputs]"
  }
  foreach pin $pins input $inputs {
    [$inst findITerm $pin] connect $input
    touch $input
  }
  [$inst findITerm Y] connect $net
  touch $net
  lappend ::added $inst
  if {$anchor ne ""} {
    dict set ::anchors $inst $anchor
  }
  return $net
}

# a register's output taken by new logic goes through a buffer beside the register, so that its own paths see
# one small load more and no new wire
proc tapped {name} {
  set register [register $name]
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no QN net"
  }
  set tap [string map {. _ [ _ ] {}} [regsub {^u_pool\.} $name {}]]
  return [gate tap_$tap BUFx2_ASAP7_75t_R [list $net] $register]
}

# the data pin of a register takes the output of a new gate placed beside it; the input named "data" is the
# net that drove the pin before
proc redrive {name master inputs} {
  set register [register $name]
  set term [$register findITerm D]
  set old [$term getNet]
  set gate_name [string map {. _ [ _ ] {}} [regsub {^u_pool\.} $name {}]]
  set net [gate $gate_name $master [lmap input $inputs { expr {$input eq "data" ? $old : $input} }] $register]
  $term disconnect
  $term connect $net
  touch $old
}

proc data_net {name} {
  return [pin_net [register $name] D]
}

# scan loads are shift inputs, or buffers and delay cells that lead only to them; a buffer that leads to both is mixed
proc load_kind {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return functional
  }
  if {[[$term getMTerm] getName] eq "SI"} {
    return scan
  }
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    return functional
  }
  set kinds [lsort -unique [lmap load [buffer_loads $inst] { load_kind $load }]]
  if {[llength $kinds] == 1} {
    return $kinds
  }
  return mixed
}

proc buffer_loads {inst} {
  set out [[$inst findITerm Y] getNet]
  return [lmap load [$out getITerms] { if {[$load isOutputSignal]} continue; set load }]
}

set phase_n [lmap bit {0 1 2} { tapped "u_pool.phase\[$bit\]" }]
set zero_n [tapped u_pool.zero]
set frames_n [lmap bit {0 1 2 3 4 5 6 7} { tapped "u_pool.sum_frames\[$bit\]" }]
set reset_n [tapped reset_pool]
set valid_n [tapped u_pool.result_valid]
set pointer_n [lmap bit {0 1 2 3 4 5 6} { tapped "u_pool.write_pointer\[$bit\]" }]
set held_n [lmap bit {0 1 2 3 4 5 6 7} { tapped "u_pool.held_count\[$bit\]" }]

# unit-walk register, behind the divider's clock gate as the zero flag is, and ahead of it on its scan chain; it
# stands beside the weight's low bit, whose multiplier path it shares
set zero_flop [register u_pool.zero]
set weight_flop [register {u_pool.u_results.read_data[56]}]
set flop [odb::dbInst_create $block [$db findMaster SDFHx4_ASAP7_75t_SL] {u_pool.unit_walk$_SDFFE_PP0P_}]
lappend added $flop
dict set anchors $flop $weight_flop
set unit_n [odb::dbNet_create $block u_pool.unit_walk_n]
[$flop findITerm QN] connect $unit_n
[$flop findITerm CLK] connect [pin_net $zero_flop CLK]
[$flop findITerm SE] connect [pin_net $zero_flop SE]
set chain_in [pin_net $zero_flop SI]
[$flop findITerm SI] connect $chain_in
[$zero_flop findITerm SI] disconnect
[$zero_flop findITerm SI] connect $unit_n
foreach net [list $chain_in $unit_n [pin_net $zero_flop SE] [pin_net $zero_flop CLK]] {
  touch $net
}

# unit weight: every kept entry of a window walked again has weight 0, so only the weight's low bit is set, ahead of
# the multiplier. functional loads move to the new gate beside the register; scan hops stay on its own output
set weight_n [[$weight_flop findITerm QN] getNet]
set loads {}
foreach term [$weight_n getITerms] {
  if {[$term isOutputSignal]} continue
  switch [load_kind $term] {
    functional { lappend loads $term }
    mixed { error "[[$term getInst] getName] carries the weight's low bit to both scan and functional pins" }
  }
}
set weight [gate weight_0 AND2x4_ASAP7_75t_SL [list $weight_n $unit_n] $weight_flop]
foreach term $loads {
  $term disconnect
  $term connect $weight
}
puts "weight bit 0: [llength $loads] loads moved to [$weight getName]"

# the unit-walk register's other loads, apart from the weight path
set unit_far [gate unit_n BUFx2_ASAP7_75t_R [list $unit_n] $flop]
set unit [gate unit INVx2_ASAP7_75t_R [list $unit_n] $flop]

# second walk start: phase MAGNITUDE (4), zero weight sum, first walk, frames kept
set zero_magnitude [gate restart_zero NOR2x1_ASAP7_75t_R [list [lindex $phase_n 2] $zero_n]]
set first_walk [gate restart_first AND3x1_ASAP7_75t_R [list [lindex $phase_n 1] [lindex $phase_n 0] $unit_far]]
set frames_low [gate frames_low AND4x1_ASAP7_75t_R [lrange $frames_n 0 3]]
set frames_high [gate frames_high AND4x1_ASAP7_75t_R [lrange $frames_n 4 7]]
set frames_kept [gate frames_kept NAND2x1_ASAP7_75t_R [list $frames_low $frames_high]]
set restart [gate restart AND3x1_ASAP7_75t_R [list $zero_magnitude $first_walk $frames_kept]]

# the registers with a reset take the start only out of reset
set restart_n [gate restart_reset_n NAND2x1_ASAP7_75t_R [list $restart $reset_n]]
set restart_live [gate restart_reset INVx1_ASAP7_75t_R [list $restart_n]]

# phase goes to WALK (1), collecting and issuing are set
redrive {u_pool.phase[0]} OR2x2_ASAP7_75t_R [list data $restart_live]
redrive {u_pool.phase[1]} AND2x2_ASAP7_75t_R [list data $restart_n]
redrive {u_pool.phase[2]} AND2x2_ASAP7_75t_R [list data $restart_n]
redrive u_pool.collecting OR2x2_ASAP7_75t_R [list data $restart_live]
redrive u_pool.issuing OR2x2_ASAP7_75t_R [list data $restart_live]

# read address and count reload, below a result write
set load_n [gate reload_n NAND2x2_ASAP7_75t_R [list $restart $valid_n]]
set load [gate reload INVx2_ASAP7_75t_R [list $load_n]]

# newest entry: write pointer minus one
set borrow [list {} [lindex $pointer_n 0]]
lappend borrow [gate borrow_2 AND2x2_ASAP7_75t_R [lrange $pointer_n 0 1]]
lappend borrow [gate borrow_3 AND3x1_ASAP7_75t_R [lrange $pointer_n 0 2]]
lappend borrow [gate borrow_4 AND4x1_ASAP7_75t_R [lrange $pointer_n 0 3]]
lappend borrow [gate borrow_5 AND2x2_ASAP7_75t_R [list [lindex $borrow 4] [lindex $pointer_n 4]]]
lappend borrow [gate borrow_6 AND3x1_ASAP7_75t_R [list [lindex $borrow 4] [lindex $pointer_n 4] [lindex $pointer_n 5]]]
set newest [list [lindex $pointer_n 0]]
for {set bit 1} {$bit < 7} {incr bit} {
  lappend newest [gate newest_$bit XNOR2x1_ASAP7_75t_R [list [lindex $pointer_n $bit] [lindex $borrow $bit]]]
}
for {set bit 0} {$bit < 7} {incr bit} {
  redrive "u_pool.issue_address\[$bit\]" AO22x1_ASAP7_75t_R [list $load [lindex $newest $bit] $load_n data]
}

# remaining count: the held count
for {set bit 0} {$bit < 8} {incr bit} {
  set held [gate held_$bit NOR2x1_ASAP7_75t_R [list $load_n [lindex $held_n $bit]]]
  redrive "u_pool.issue_remaining\[$bit\]" AO21x1_ASAP7_75t_R [list $load_n data $held]
}

# the zero flag of the pushed word stays set on the unweighted mean
set zero_loads {}
foreach entry {0 1 2} {
  lappend zero_loads [[register "u_pool.g_queue\[$entry\].word\[57\]"] findITerm D]
}
set zero [[lindex $zero_loads 0] getNet]
foreach term $zero_loads {
  if {[$term getNet] ne $zero} {
    error "the queue words' zero bits are not on one net"
  }
}
set zero_driver [lmap term [$zero getITerms] { if {![$term isOutputSignal]} continue; set term }]
if {[llength $zero_driver] != 1 || [[[lindex $zero_driver 0] getInst] findITerm A] eq "NULL" ||
    [[[[lindex $zero_driver 0] getInst] findITerm A] getNet] ne [[$zero_flop findITerm QN] getNet]} {
  error "the queue words' zero bit is not the inverted zero register"
}
set zero_pushed [gate zero_pushed OR2x2_ASAP7_75t_R [list $zero $unit]]
foreach term $zero_loads {
  $term disconnect
  $term connect $zero_pushed
}

# unit-walk next state: set by the start, cleared by PUSH (7), cleared by reset
set push [gate push NOR3x1_ASAP7_75t_R $phase_n]
set keep [gate unit_keep NOR2x1_ASAP7_75t_R [list $unit_far $push]]
set unit_next [gate unit_next OA21x2_ASAP7_75t_R [list $restart $keep $reset_n] $flop]
[$flop findITerm D] connect $unit_next

global_connect

# each new cell starts beside its anchor, or else near its loads and half as near to its drivers; cells are taken
# from the outputs back, so that a new load is placed before the cell that drives it. legalization then moves only
# new cells
set located {}
foreach pass {start new} {
  dict for {inst anchor} $anchors {
    if {([lsearch -exact $added $anchor] < 0) != ($pass eq "start")} continue
    set box [$anchor getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend located $inst
  }
}
foreach inst [lreverse $added] {
  if {[dict exists $anchors $inst]} continue
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set weight [expr {[$term isOutputSignal] ? 2 : 1}]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ([lsearch -exact $added $peer] >= 0 && [lsearch -exact $located $peer] < 0)} continue
      if {[$term isOutputSignal] == [$other isOutputSignal]} continue
      set box [$peer getBBox]
      for {set copy 0} {$copy < $weight} {incr copy} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  lappend located $inst
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  set status [$inst getPlacementStatus]
  if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER"} {
    lappend held $inst $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# the record of added cells and touched nets
set out [open $reports/eco1_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $out
set out [open $reports/eco1_nets.txt w]
foreach net $touched {
  puts $out [$net getName]
}
close $out
puts "eco1: [llength $added] cells added, [llength $touched] nets touched"

save_stage 7_1_eco_edit

# the touched nets lose their wires and are routed again; the router may shift neighbours to make way
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/7_1_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
save_stage 7_1_eco
