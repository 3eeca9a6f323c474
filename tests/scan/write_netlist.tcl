# Netlist of a placed or routed database for the shift simulation

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
