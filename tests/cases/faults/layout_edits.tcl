read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^NAND2x1_} [$master getName]] && [llength $cells] < 2} {
    lappend cells $inst
  }
}

# a macro turned upside down
set macro [lindex $macros 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM

# one cell in the notch, another against the next macro
[lindex $cells 0] setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 10 * $dbu}]
set box [[lindex $macros 1] getBBox]
[lindex $cells 1] setLocation [expr {[$box xMax] + $dbu / 2}] [$box yMin]

# an apb pin on the west edge
set bterm [$block findBTerm apb_psel]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M6] 0 [expr {60 * $dbu}] [expr {$dbu * 2 / 5}] [expr {60 * $dbu + 48}]
$bpin setPlacementStatus PLACED

# an apb flip-flop feeds the head of chain 0, and chain 15 ends on a synchronizer's first stage
set net [[$block findBTerm {scan_in[0]}] getNet]
set head ""
for {set depth 0} {$depth < 8 && $head eq ""} {incr depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head $iterm
    } else {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set apb_flop [$block findInst {u_apb.apb_pslverr$_SDFFE_PP0P_}]
$head disconnect
$head connect [[$apb_flop findITerm QN] getNet]
set first_stage ""
foreach inst [$block getInsts] {
  if {[string match u_apb.*first_stage* [$inst getName]]} {
    set first_stage $inst
  }
}
set gate_input [[$block findInst scan_out_gate_15] findITerm A]
$gate_input disconnect
$gate_input connect [[$first_stage findITerm QN] getNet]

# a signal wire on the supply layers
set swire [odb::dbSWire_create [[$block findBTerm apb_penable] getNet] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M8] [expr {10 * $dbu}] [expr {10 * $dbu}] [expr {20 * $dbu}] [expr {11 * $dbu}] STRIPE

write_db $::env(FAULT_DATABASE)
