# the final DEF again from the final database, with the spare output keep-outs
read_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
