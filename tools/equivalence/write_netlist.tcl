read_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_NETLIST)
