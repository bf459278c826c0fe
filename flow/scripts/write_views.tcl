read_db $::env(PLACED)
write_def [file rootname $::env(PLACED)].def
write_verilog [file rootname $::env(PLACED)].v
