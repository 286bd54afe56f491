name,figure,value
nlc,bench_cycles,44875
nlc,bench_latency_cycles,5
nlc,bench_samples_per_cycle,4
nlc,bench_workload_end_ns,44876
nlc,bench_workload_start_ns,1676
nlc,cell_area_um2,5748.66
nlc,core_area_um2,17204.8
nlc,die_area_um2,18381.7
nlc,excepted_endpoints,10434
nlc,exceptions,13
nlc,hold_slack_ns,0.013017
nlc,max_delays_ns,13.5
nlc,period_ns,1
nlc,power_mw,48.1087
nlc,setup_slack_ns,0.046993
nlc,synth_cells,38540
nlc,timed_endpoints,26201
nlc,wire_length_um,190809
