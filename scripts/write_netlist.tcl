# Netlist of a saved layout stage

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
