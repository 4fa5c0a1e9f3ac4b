read_db $::env(RRU_DB)
write_def $::env(RRU_OUT).def
write_verilog $::env(RRU_OUT).v
