name,figure,value
rru_bank,bench_latency_max_cycles,9
rru_bank,bench_latency_min_cycles,9
rru_bank,bench_lookups_per_cycle,8
rru_bank,bench_port_bank_pairs,64
rru_bank,bench_random_lookups_per_cycle,4.858
rru_bank,cell_area_um2,3528.01
rru_bank,core_area_um2,12194.5
rru_bank,die_area_um2,12664.6
rru_bank,excepted_endpoints,0
rru_bank,exceptions,2
rru_bank,hold_slack_ns,0.012975
rru_bank,period_ns,1
rru_bank,power_mw,20.4127
rru_bank,setup_slack_ns,0.059557
rru_bank,synth_cells,15514
rru_bank,timed_endpoints,19418
rru_bank,wire_length_um,164501
