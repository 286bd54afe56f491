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
nlc_d2,bench_cycles,29410
nlc_d2,bench_latency_cycles,5
nlc_d2,bench_samples_per_cycle,4
nlc_d2,bench_workload_end_ns,29391
nlc_d2,bench_workload_start_ns,1036
nlc_d2,cell_area_um2,4172.13
nlc_d2,core_area_um2,14268.5
nlc_d2,die_area_um2,15341.8
nlc_d2,excepted_endpoints,7978
nlc_d2,exceptions,13
nlc_d2,hold_slack_ns,0.013565
nlc_d2,max_delays_ns,13.5
nlc_d2,period_ns,1
nlc_d2,power_mw,42.3057
nlc_d2,setup_slack_ns,0.028518
nlc_d2,synth_cells,26198
nlc_d2,timed_endpoints,19851
nlc_d2,wire_length_um,142195
nlc_d2_eco1,added_cells,0
nlc_d2_eco1,bench_cycles,29410
nlc_d2_eco1,bench_latency_cycles,5
nlc_d2_eco1,bench_samples_per_cycle,4
nlc_d2_eco1,bench_workload_end_ns,29391
nlc_d2_eco1,bench_workload_start_ns,1036
nlc_d2_eco1,cell_area_um2,4172.13
nlc_d2_eco1,core_area_um2,14268.5
nlc_d2_eco1,die_area_um2,15341.8
nlc_d2_eco1,excepted_endpoints,7978
nlc_d2_eco1,exceptions,13
nlc_d2_eco1,hold_slack_ns,0.013565
nlc_d2_eco1,max_delays_ns,13.5
nlc_d2_eco1,moved_cells,0
nlc_d2_eco1,period_ns,1
nlc_d2_eco1,power_mw,42.306
nlc_d2_eco1,removed_cells,0
nlc_d2_eco1,rerouted_nets,56
nlc_d2_eco1,resized_cells,0
nlc_d2_eco1,setup_slack_ns,0.028518
nlc_d2_eco1,synth_cells,26150
nlc_d2_eco1,timed_endpoints,19853
nlc_d2_eco1,wire_length_um,142613
nlc_eco1,bench_cycles,44895
nlc_eco1,bench_latency_cycles,5
nlc_eco1,bench_samples_per_cycle,4
nlc_eco1,bench_workload_end_ns,44876
nlc_eco1,bench_workload_start_ns,1676
nlc_eco1,cell_area_um2,5755.45
nlc_eco1,core_area_um2,17204.8
nlc_eco1,die_area_um2,18381.7
nlc_eco1,excepted_endpoints,10450
nlc_eco1,exceptions,13
nlc_eco1,hold_slack_ns,0.013017
nlc_eco1,max_delays_ns,13.5
nlc_eco1,period_ns,1
nlc_eco1,power_mw,48.1258
nlc_eco1,setup_slack_ns,0.04522
nlc_eco1,synth_cells,37897
nlc_eco1,timed_endpoints,26241
nlc_eco1,wire_length_um,191683
nlc_fast,bench_cycles,45296
nlc_fast,bench_latency_cycles,5
nlc_fast,bench_samples_per_cycle,4
nlc_fast,bench_workload_end_ns,41203
nlc_fast,bench_workload_start_ns,1648
nlc_fast,cell_area_um2,5710.65
nlc_fast,core_area_um2,17031.8
nlc_fast,die_area_um2,18202.8
nlc_fast,excepted_endpoints,10492
nlc_fast,exceptions,13
nlc_fast,hold_slack_ns,0.013376
nlc_fast,max_delays_ns,13.409
nlc_fast,period_ns,0.909
nlc_fast,power_mw,51.063
nlc_fast,setup_slack_ns,0.028886
nlc_fast,synth_cells,37290
nlc_fast,timed_endpoints,26304
nlc_fast,wire_length_um,190640
nlc_lp,bench_cycles,44895
nlc_lp,bench_latency_cycles,5
nlc_lp,bench_samples_per_cycle,4
nlc_lp,bench_workload_end_ns,44876
nlc_lp,bench_workload_start_ns,1676
nlc_lp,cell_area_um2,5687.03
nlc_lp,core_area_um2,17031.8
nlc_lp,die_area_um2,18202.8
nlc_lp,excepted_endpoints,10492
nlc_lp,exceptions,13
nlc_lp,hold_slack_ns,0.012827
nlc_lp,max_delays_ns,13.5
nlc_lp,period_ns,1
nlc_lp,power_mw,45.9665
nlc_lp,setup_slack_ns,0.04725
nlc_lp,standard_cell_power_mw,13.2305
nlc_lp,synth_cells,37120
nlc_lp,timed_endpoints,26304
nlc_lp,wire_length_um,188273
nlc_spare,bench_cycles,44895
nlc_spare,bench_latency_cycles,5
nlc_spare,bench_samples_per_cycle,4
nlc_spare,bench_workload_end_ns,44876
nlc_spare,bench_workload_start_ns,1676
nlc_spare,cell_area_um2,5783.22
nlc_spare,core_area_um2,17204.8
nlc_spare,die_area_um2,18381.7
nlc_spare,excepted_endpoints,10692
nlc_spare,exceptions,13
nlc_spare,hold_slack_ns,0.012032
nlc_spare,max_delays_ns,13.5
nlc_spare,period_ns,1
nlc_spare,power_mw,46.2395
nlc_spare,setup_slack_ns,0.03338
nlc_spare,standard_cell_power_mw,13.5051
nlc_spare,synth_cells,37120
nlc_spare,timed_endpoints,26604
nlc_spare,wire_length_um,193372
nlc_spare_eco1,added_cells,0
nlc_spare_eco1,bench_cycles,44895
nlc_spare_eco1,bench_latency_cycles,5
nlc_spare_eco1,bench_samples_per_cycle,4
nlc_spare_eco1,bench_workload_end_ns,44876
nlc_spare_eco1,bench_workload_start_ns,1676
nlc_spare_eco1,cell_area_um2,5783.22
nlc_spare_eco1,core_area_um2,17204.8
nlc_spare_eco1,die_area_um2,18381.7
nlc_spare_eco1,excepted_endpoints,10692
nlc_spare_eco1,exceptions,13
nlc_spare_eco1,hold_slack_ns,0.012032
nlc_spare_eco1,max_delays_ns,13.5
nlc_spare_eco1,moved_cells,0
nlc_spare_eco1,period_ns,1
nlc_spare_eco1,power_mw,46.2395
nlc_spare_eco1,removed_cells,0
nlc_spare_eco1,rerouted_nets,15
nlc_spare_eco1,resized_cells,0
nlc_spare_eco1,setup_slack_ns,0.03338
nlc_spare_eco1,standard_cell_power_mw,13.5051
nlc_spare_eco1,synth_cells,36355
nlc_spare_eco1,timed_endpoints,26604
nlc_spare_eco1,wire_length_um,193473
