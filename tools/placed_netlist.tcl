# Netlist of a placed database, for eqcheck: PLACED_ODB in, PLACED_NETLIST out
read_db $::env(PLACED_ODB)
write_verilog $::env(PLACED_NETLIST)
