# Words: output folder, SDC, then the RTL files. Libraries, the partition's view and threads come from the environment.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

# LIBRARIES
# The kit's cells first, since the first library sets the time unit, and the partition's view last.
foreach lib $::env(RRU_TOP_SYNTH_LIBS) {
  read_liberty $lib
}
read_liberty $::env(RRU_TOP_BANK_LIB)
set_dont_use $::env(RRU_TOP_SYNTH_DONT_USE)
set_thread_count $::env(RRU_TOP_THREADS)

# DESIGN
# rru_bank is a hard macro: its RTL only declares the ports, and its Liberty gives the timing.
read_rtl -top rru_top -blackbox rru_bank $rtl_files
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
