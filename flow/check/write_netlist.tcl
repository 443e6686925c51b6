# Verilog netlist of a database for the netlist simulations

read_db $::env(SIM_DB)
write_verilog $::env(SIM_NETLIST)
