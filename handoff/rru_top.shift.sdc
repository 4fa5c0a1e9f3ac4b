# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is left free and timed as an input, so its tree to every SE pin, the chains and the capture
# paths are all timed at the shift clock.

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10%. They exist only where the partitions are read as netlists.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set inputs [get_ports {rst_n scan_en scan_in[*] req_valid[*] req_data[*] ret_valid[*] ret_tag[*]
  mig_out_ready mig_in_valid mig_in_tag[*] mig_in_data[*] pt_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
