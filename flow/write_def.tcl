# the placed design as DEF and netlist, for tools that can't read the database
read_db $::env(RESULTS)/3_place.odb
write_def $::env(PLACED_DEF)
write_verilog [file rootname $::env(PLACED_DEF)].v
