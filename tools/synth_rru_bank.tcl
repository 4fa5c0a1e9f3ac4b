# Words: output folder, flow SDC, then the RTL files. Libraries, exclusions and threads come from the environment.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

# LIBRARIES
foreach lib $::env(RRU_BANK_SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(RRU_BANK_SYNTH_DONT_USE)
set_thread_count $::env(RRU_BANK_THREADS)

# DESIGN
read_rtl -top rru_bank $rtl_files
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
