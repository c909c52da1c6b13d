name,figure,value
collagen,bench_drain_cycles_per_record,16
collagen,bench_site_flag_latency_cycles,9.63
collagen,bench_vector_cycles_per_record,1
collagen,cell_area_um2,661394
collagen,core_area_um2,3.43381e+06
collagen,die_area_um2,7.01951e+06
collagen,excepted_endpoints,311
collagen,exceptions,26
collagen,hold_slack_ns,0.032533
collagen,max_delays_ns,8.696
collagen,multicycles,-1
collagen,period_ns,8.696
collagen,power_mw,53.8549
collagen,setup_slack_ns,0
collagen,synth_cells,22626
collagen,timed_endpoints,32541
collagen,wire_length_um,3.4133e+06
