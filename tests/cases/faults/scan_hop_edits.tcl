read_db $::env(DATABASE)
set block [ord::get_db_block]

# the zero flag's scan input loses its hop from the unit-walk flip-flop that the ECO put ahead of it
set zero [$block findInst {u_pool.zero$_DFFE_PP_}]
if {$zero eq "NULL"} {
  error "no zero flag register"
}
[$zero findITerm SI] disconnect

# chain 0's scan_out gate reads the scan input of chain 1
set gate_input [[$block findInst scan_out_gate_0] findITerm A]
$gate_input disconnect
$gate_input connect [[$block findBTerm {scan_in[1]}] getNet]

write_db $::env(FAULT_DATABASE)
