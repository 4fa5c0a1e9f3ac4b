name,figure,value
rru_bank,bench_latency_max_cycles,9
rru_bank,bench_latency_min_cycles,9
rru_bank,bench_lookups_per_cycle,8
rru_bank,bench_port_bank_pairs,64
rru_bank,bench_random_lookups_per_cycle,4.914
rru_bank,cell_area_um2,4946.59
rru_bank,core_area_um2,12194.5
rru_bank,die_area_um2,12664.6
rru_bank,excepted_endpoints,0
rru_bank,exceptions,1
rru_bank,hold_slack_ns,0.006165
rru_bank,period_ns,1
rru_bank,power_mw,21.8267
rru_bank,setup_slack_ns,0.005998
rru_bank,synth_cells,22769
rru_bank,timed_endpoints,33762
rru_bank,wire_length_um,240234
rru_top,bench_latency_max_cycles,9
rru_top,bench_latency_min_cycles,9
rru_top,bench_lookups_per_cycle,8
rru_top,bench_port_bank_pairs,64
rru_top,bench_random_lookups_per_cycle,4.914
rru_top,cell_area_um2,5614.74
rru_top,core_area_um2,174066
rru_top,die_area_um2,175940
rru_top,excepted_endpoints,0
rru_top,exceptions,1
rru_top,hold_slack_ns,0.013821
rru_top,latency_spread_cycles,0
rru_top,period_ns,1
rru_top,power_mw,196.987
rru_top,setup_slack_ns,0.034194
rru_top,synth_cells,24512
rru_top,timed_endpoints,37722
rru_top,wire_length_um,1.37744e+06
rru_top_eco,bench_latency_max_cycles,9
rru_top_eco,bench_latency_min_cycles,9
rru_top_eco,bench_lookups_per_cycle,8
rru_top_eco,bench_port_bank_pairs,64
rru_top_eco,bench_random_lookups_per_cycle,4.858
rru_top_eco,cell_area_um2,5580.48
rru_top_eco,core_area_um2,174066
rru_top_eco,die_area_um2,175940
rru_top_eco,excepted_endpoints,0
rru_top_eco,exceptions,1
rru_top_eco,hold_slack_ns,0.004191
rru_top_eco,latency_spread_cycles,0
rru_top_eco,period_ns,1
rru_top_eco,power_mw,185.6
rru_top_eco,setup_slack_ns,0.010959
rru_top_eco,synth_cells,24344
rru_top_eco,timed_endpoints,38008
rru_top_eco,wire_length_um,1.42415e+06
