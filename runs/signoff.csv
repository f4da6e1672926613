name,figure,value
udcc,bench_latency_cycles,10
udcc,bench_mpixels_per_second,160
udcc,bench_workload_end_ns,624000
udcc,bench_workload_start_ns,184731
udcc,cell_area_um2,1.28852e+06
udcc,core_area_um2,9.44725e+06
udcc,die_area_um2,9.58627e+06
udcc,excepted_endpoints,1200
udcc,exceptions,15
udcc,hold_slack_ns,0.048887
udcc,max_delays_ns,62.5
udcc,multicycles,3
udcc,period_ns,12.5
udcc,power_mw,131.497
udcc,setup_slack_ns,0.004036
udcc,synth_cells,69480
udcc,timed_endpoints,67077
udcc,wire_length_um,9.59088e+06
