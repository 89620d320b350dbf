read_db $::env(DATABASE)
set db [ord::get_db]

# every other cell that has an slvt twin takes it
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
  }
}

write_db $::env(FAULT_DATABASE)
