read_db $::env(LAYOUT_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
