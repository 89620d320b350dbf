read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a macro in the notch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$die xMax] - 60 * $dbu}] [expr {[$die yMax] - 60 * $dbu}]
$macro setPlacementStatus FIRM

# a routed net loses its wires, and a cell its ground
set net [[[$block findBTerm {score_tdata[0]}] getNet] getName]
odb::dbWire_destroy [[$block findNet $net] getWire]
foreach inst [$block getInsts] {
  if {[regexp {^NAND2x1_} [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

write_db $::env(FAULT_DATABASE)
