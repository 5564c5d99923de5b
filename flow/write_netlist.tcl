# Verilog netlist of a stage's database, for equivalence and simulation
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
