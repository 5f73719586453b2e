# Verilog netlist of a laypnr database, for the equivalence check

read_db $::env(ODB_IN)
write_verilog $::env(NETLIST_OUT)
