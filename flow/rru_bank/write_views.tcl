# DEF AND NETLIST OF A SAVED STAGE
read_db $::env(RRU_DB)
write_def $::env(RRU_OUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RRU_OUT).v
