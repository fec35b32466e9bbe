read_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)
