# a stage's database as DEF and netlist, for tools that can't read the database
read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_DEF)].v
