# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so the scan inputs of the flops are not timed here.
set_case_analysis 0 [get_ports scan_en]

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

# SOUTH EDGE
set_input_delay {*}$outside -max 400 [get_ports {req_valid[*] req_data[*] ret_valid[*] ret_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid[*] req_data[*] ret_valid[*] ret_tag[*]}]
set_output_delay {*}$outside -max 400 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -max 450 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# NORTH EDGE
set_output_delay {*}$outside -max 550 [get_ports {xreq_valid[*] xreq_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xreq_valid[*] xreq_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {ref_valid[*] ref_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ref_valid[*] ref_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports {mig_out_ready mig_in_valid mig_in_tag[*] mig_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mig_out_ready mig_in_valid mig_in_tag[*] mig_in_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {mig_out_valid mig_out_cmd[*] mig_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mig_out_valid mig_out_cmd[*] mig_out_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]

# WEST EDGE
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
