# Verilog netlist of a database: DB=... OUT=... openroad -exit scripts/write_netlist.tcl
read_db $::env(DB)
write_verilog $::env(OUT)
