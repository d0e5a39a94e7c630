name,figure,value
lrm_bank,bench_admit_per_cycle,1
lrm_bank,bench_cycles,3482
lrm_bank,bench_idle_end_ns,3069
lrm_bank,bench_idle_start_ns,69
lrm_bank,bench_in_flight_max,509
lrm_bank,bench_in_flight_min,508
lrm_bank,bench_lookup_latency_max,500
lrm_bank,bench_merge_latency_max,502
lrm_bank,bench_release_latency,9
lrm_bank,bench_release_per_cycle,1
lrm_bank,bench_window_end_ns,2736
lrm_bank,bench_window_start_ns,736
lrm_bank,cell_area_um2,3326.85
lrm_bank,core_area_um2,9111.92
lrm_bank,die_area_um2,9586.18
lrm_bank,excepted_endpoints,0
lrm_bank,exceptions,4
lrm_bank,hold_slack_ns,0.002825
lrm_bank,period_ns,1
lrm_bank,power_mw,39.9546
lrm_bank,setup_slack_ns,0.001345
lrm_bank,synth_cells,17858
lrm_bank,timed_endpoints,14858
lrm_bank,wire_length_um,249131
lrm_bank_eco,bench_admit_per_cycle,1
lrm_bank_eco,bench_cycles,3482
lrm_bank_eco,bench_idle_end_ns,3069
lrm_bank_eco,bench_idle_start_ns,69
lrm_bank_eco,bench_in_flight_max,509
lrm_bank_eco,bench_in_flight_min,508
lrm_bank_eco,bench_lookup_latency_max,500
lrm_bank_eco,bench_merge_latency_max,502
lrm_bank_eco,bench_release_latency,9
lrm_bank_eco,bench_release_per_cycle,1
lrm_bank_eco,bench_window_end_ns,2736
lrm_bank_eco,bench_window_start_ns,736
lrm_bank_eco,cell_area_um2,3334.08
lrm_bank_eco,core_area_um2,9111.92
lrm_bank_eco,die_area_um2,9586.18
lrm_bank_eco,excepted_endpoints,0
lrm_bank_eco,exceptions,4
lrm_bank_eco,hold_slack_ns,0.002825
lrm_bank_eco,period_ns,1
lrm_bank_eco,power_mw,39.9759
lrm_bank_eco,setup_slack_ns,0.001345
lrm_bank_eco,synth_cells,17428
lrm_bank_eco,timed_endpoints,14870
lrm_bank_eco,wire_length_um,249588
lrm_hub,bench_admit_per_cycle,1
lrm_hub,bench_cycles,3482
lrm_hub,bench_idle_end_ns,3069
lrm_hub,bench_idle_start_ns,69
lrm_hub,bench_in_flight_max,509
lrm_hub,bench_in_flight_min,508
lrm_hub,bench_lookup_latency_max,500
lrm_hub,bench_merge_latency_max,502
lrm_hub,bench_release_latency,9
lrm_hub,bench_release_per_cycle,1
lrm_hub,bench_window_end_ns,2736
lrm_hub,bench_window_start_ns,736
lrm_hub,cell_area_um2,3055.75
lrm_hub,core_area_um2,5557.55
lrm_hub,die_area_um2,6043.47
lrm_hub,excepted_endpoints,0
lrm_hub,exceptions,4
lrm_hub,hold_slack_ns,0.003269
lrm_hub,period_ns,1
lrm_hub,power_mw,10.0212
lrm_hub,setup_slack_ns,0.001571
lrm_hub,synth_cells,16885
lrm_hub,timed_endpoints,13634
lrm_hub,wire_length_um,254455
lrm_hub_b1,bench_admit_per_cycle,1
lrm_hub_b1,bench_cycles,3482
lrm_hub_b1,bench_idle_end_ns,3069
lrm_hub_b1,bench_idle_start_ns,69
lrm_hub_b1,bench_in_flight_max,509
lrm_hub_b1,bench_in_flight_min,508
lrm_hub_b1,bench_lookup_latency_max,500
lrm_hub_b1,bench_merge_latency_max,502
lrm_hub_b1,bench_release_latency,9
lrm_hub_b1,bench_release_per_cycle,1
lrm_hub_b1,bench_window_end_ns,2736
lrm_hub_b1,bench_window_start_ns,736
lrm_hub_b1,cell_area_um2,3055.75
lrm_hub_b1,core_area_um2,5557.55
lrm_hub_b1,die_area_um2,6043.47
lrm_hub_b1,excepted_endpoints,0
lrm_hub_b1,exceptions,4
lrm_hub_b1,hold_slack_ns,0.003269
lrm_hub_b1,period_ns,1
lrm_hub_b1,power_mw,10.023
lrm_hub_b1,setup_slack_ns,0.001571
lrm_hub_b1,synth_cells,16860
lrm_hub_b1,timed_endpoints,13634
lrm_hub_b1,wire_length_um,254523
lrm_top,bench_admit_per_cycle,1
lrm_top,bench_cycles,3482
lrm_top,bench_idle_end_ns,3069
lrm_top,bench_idle_start_ns,69
lrm_top,bench_in_flight_max,509
lrm_top,bench_in_flight_min,508
lrm_top,bench_lookup_latency_max,500
lrm_top,bench_merge_latency_max,502
lrm_top,bench_release_latency,9
lrm_top,bench_release_per_cycle,1
lrm_top,bench_window_end_ns,2736
lrm_top,bench_window_start_ns,736
lrm_top,cell_area_um2,1940.42
lrm_top,core_area_um2,62551.7
lrm_top,die_area_um2,63126.2
lrm_top,excepted_endpoints,922
lrm_top,exceptions,22
lrm_top,hold_slack_ns,0.002791
lrm_top,max_delays_ns,1
lrm_top,period_ns,1
lrm_top,power_mw,179.899
lrm_top,setup_slack_ns,0.018081
lrm_top,synth_cells,7633
lrm_top,timed_endpoints,15321
lrm_top,wire_length_um,235039
lrm_top_b1,bench_admit_per_cycle,1
lrm_top_b1,bench_cycles,3482
lrm_top_b1,bench_idle_end_ns,3069
lrm_top_b1,bench_idle_start_ns,69
lrm_top_b1,bench_in_flight_max,509
lrm_top_b1,bench_in_flight_min,508
lrm_top_b1,bench_lookup_latency_max,500
lrm_top_b1,bench_merge_latency_max,502
lrm_top_b1,bench_release_latency,9
lrm_top_b1,bench_release_per_cycle,1
lrm_top_b1,bench_window_end_ns,2736
lrm_top_b1,bench_window_start_ns,736
lrm_top_b1,cell_area_um2,1940.42
lrm_top_b1,core_area_um2,62551.7
lrm_top_b1,die_area_um2,63126.2
lrm_top_b1,excepted_endpoints,922
lrm_top_b1,exceptions,22
lrm_top_b1,hold_slack_ns,0.002791
lrm_top_b1,max_delays_ns,1
lrm_top_b1,period_ns,1
lrm_top_b1,power_mw,179.986
lrm_top_b1,setup_slack_ns,0.018081
lrm_top_b1,synth_cells,7633
lrm_top_b1,timed_endpoints,15321
lrm_top_b1,wire_length_um,235039
lrm_top_eco,bench_admit_per_cycle,1
lrm_top_eco,bench_cycles,3482
lrm_top_eco,bench_idle_end_ns,3069
lrm_top_eco,bench_idle_start_ns,69
lrm_top_eco,bench_in_flight_max,509
lrm_top_eco,bench_in_flight_min,508
lrm_top_eco,bench_lookup_latency_max,500
lrm_top_eco,bench_merge_latency_max,502
lrm_top_eco,bench_release_latency,9
lrm_top_eco,bench_release_per_cycle,1
lrm_top_eco,bench_window_end_ns,2736
lrm_top_eco,bench_window_start_ns,736
lrm_top_eco,cell_area_um2,1940.42
lrm_top_eco,core_area_um2,62551.7
lrm_top_eco,die_area_um2,63126.2
lrm_top_eco,excepted_endpoints,922
lrm_top_eco,exceptions,22
lrm_top_eco,hold_slack_ns,0.002791
lrm_top_eco,max_delays_ns,1
lrm_top_eco,period_ns,1
lrm_top_eco,power_mw,179.984
lrm_top_eco,setup_slack_ns,0.018081
lrm_top_eco,synth_cells,7633
lrm_top_eco,timed_endpoints,15321
lrm_top_eco,wire_length_um,235039
