read_db $::env(SIM_ODB)
write_verilog $::env(SIM_NETLIST)
