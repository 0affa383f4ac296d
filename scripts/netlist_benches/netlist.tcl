read_db $::env(DESIGN_DB)
write_verilog $::env(NETLIST)
