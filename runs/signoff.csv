name,figure,value
collagen,bench_drain_cycles_per_record,16
collagen,bench_site_flag_latency_cycles,9.63
collagen,bench_vector_cycles_per_record,1
collagen,cell_area_um2,700513
collagen,core_area_um2,3.43381e+06
collagen,die_area_um2,7.01951e+06
collagen,excepted_endpoints,311
collagen,exceptions,26
collagen,hold_slack_ns,0.025353
collagen,max_delays_ns,10.196
collagen,multicycles,-1
collagen,period_ns,8.696
collagen,power_mw,63.8546
collagen,setup_slack_ns,0
collagen,synth_cells,23880
collagen,timed_endpoints,34193
collagen,wire_length_um,3.73037e+06
collagen_deep,bench_drain_cycles_per_record,16
collagen_deep,bench_site_flag_latency_cycles,9.67
collagen_deep,bench_vector_cycles_per_record,1
collagen_deep,cell_area_um2,715930
collagen_deep,core_area_um2,5.25025e+06
collagen_deep,die_area_um2,9.22861e+06
collagen_deep,excepted_endpoints,1341
collagen_deep,exceptions,28
collagen_deep,hold_slack_ns,0.023287
collagen_deep,max_delays_ns,10.196
collagen_deep,multicycles,2
collagen_deep,period_ns,8.696
collagen_deep,power_mw,64.4181
collagen_deep,setup_slack_ns,0
collagen_deep,synth_cells,25154
collagen_deep,timed_endpoints,35009
collagen_deep,wire_length_um,3.68263e+06
collagen_eco,bench_drain_cycles_per_record,16
collagen_eco,bench_site_flag_latency_cycles,9.63
collagen_eco,bench_vector_cycles_per_record,1
collagen_eco,cell_area_um2,682906
collagen_eco,core_area_um2,3.43381e+06
collagen_eco,die_area_um2,7.01951e+06
collagen_eco,excepted_endpoints,314
collagen_eco,exceptions,26
collagen_eco,hold_slack_ns,0.059734
collagen_eco,max_delays_ns,8.696
collagen_eco,multicycles,-1
collagen_eco,period_ns,8.696
collagen_eco,power_mw,53.5504
collagen_eco,setup_slack_ns,0
collagen_eco,synth_cells,23470
collagen_eco,timed_endpoints,33104
collagen_eco,wire_length_um,3.49182e+06
collagen_fast,bench_drain_cycles_per_record,16
collagen_fast,bench_site_flag_latency_cycles,9.49
collagen_fast,bench_vector_cycles_per_record,1
collagen_fast,cell_area_um2,705938
collagen_fast,core_area_um2,5.25025e+06
collagen_fast,die_area_um2,9.22861e+06
collagen_fast,excepted_endpoints,2632
collagen_fast,exceptions,31
collagen_fast,hold_slack_ns,0.074886
collagen_fast,max_delays_ns,9.5
collagen_fast,multicycles,2
collagen_fast,period_ns,8.696
collagen_fast,power_mw,58.7926
collagen_fast,setup_slack_ns,0
collagen_fast,synth_cells,25189
collagen_fast,timed_endpoints,55710
collagen_fast,wire_length_um,3.71606e+06
