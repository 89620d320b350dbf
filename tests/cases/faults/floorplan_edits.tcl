read_db $::env(DATABASE)

# every fourth standard cell removed, so the core is far emptier than planned
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {[incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(FAULT_DATABASE)
