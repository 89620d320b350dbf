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

# the die two sites wider and the notch moved with it, off the frozen outline
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 246.348 0 246.348 106.920 125.388 106.920 125.388 209.520 0 209.520} \
  -core_area {2.16 2.16 244.188 2.16 244.188 104.760 123.228 104.760 123.228 207.360 2.16 207.360}

write_db $::env(FAULT_DATABASE)
