# Netlist of a level's database, physical cells included

read_db $::env(DB)
write_verilog $::env(NETLIST)
