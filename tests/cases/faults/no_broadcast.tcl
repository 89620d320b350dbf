read_db $::env(DATABASE)

# the broadcast registers removed
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(sequencer\.array_enable_q|array\.wave_q|array\.drain_select_q|array\.g_bias.*row_bias_q)} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(FAULT_DATABASE)
