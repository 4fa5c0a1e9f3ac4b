name,figure,value
rru_bank,bench_latency_max_cycles,9
rru_bank,bench_latency_min_cycles,9
rru_bank,bench_lookups_per_cycle,8
rru_bank,bench_port_bank_pairs,64
rru_bank,bench_random_lookups_per_cycle,4.858
rru_bank,cell_area_um2,3363.17
rru_bank,core_area_um2,12194.5
rru_bank,die_area_um2,12664.6
rru_bank,excepted_endpoints,0
rru_bank,exceptions,1
rru_bank,hold_slack_ns,0.012099
rru_bank,period_ns,1
rru_bank,power_mw,20.3186
rru_bank,setup_slack_ns,0.008546
rru_bank,synth_cells,15545
rru_bank,timed_endpoints,23984
rru_bank,wire_length_um,169955
rru_top,bench_latency_max_cycles,9
rru_top,bench_latency_min_cycles,9
rru_top,bench_lookups_per_cycle,8
rru_top,bench_port_bank_pairs,64
rru_top,bench_random_lookups_per_cycle,4.858
rru_top,cell_area_um2,5418.39
rru_top,core_area_um2,174066
rru_top,die_area_um2,175940
rru_top,excepted_endpoints,0
rru_top,exceptions,1
rru_top,hold_slack_ns,0.008254
rru_top,latency_spread_cycles,0
rru_top,period_ns,1
rru_top,power_mw,184.082
rru_top,setup_slack_ns,0.008025
rru_top,synth_cells,24441
rru_top,timed_endpoints,37722
rru_top,wire_length_um,1.37495e+06
