# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# MODE
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every signal port is registered at the pin, apart from mig_grant, the load enable of the migration output
# registers, so the top takes most of the cycle for its long wires. The plan's even split (600 ps outside, 400 ps
# inside) is kept where the top needs no more. The migration bus, fanned out from the hub at the north edge, and
# the lookup results, gathered by the return crossbar, take 750 ps on the top, and the request and retire inputs
# from the centre channel 650 ps, because all eight placements must keep one set of budgets. The scan
# connections run at 1 GHz here only because SE is held low; they get what the top's chain wiring needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 650 [get_ports {lkq_valid lkq_data[*] ret_valid[*] ret_tag[*]}]
set_input_delay {*}$outside -max 750 [get_ports {mig_in_valid mig_in_tag[*] mig_in_data[*]}]
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 750 [get_ports {lkr_valid lkr_ch[*] lkr_data[*]}]
set_output_delay {*}$outside -max 750 [get_ports {mig_out_valid mig_out_cmd[*] mig_out_data[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
