# Netlist for the scan shift simulation, written from a placed or routed database
read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
