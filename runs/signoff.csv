name,figure,value
monkfish_ring,bench_aging_exact_misses,0
monkfish_ring,bench_all_to_one_bound_pct,14.29
monkfish_ring,bench_all_to_one_pct,4.2
monkfish_ring,bench_bank_drain_0_cycles_per_record,3.02
monkfish_ring,bench_bank_drain_7_cycles_per_record,3.02
monkfish_ring,bench_cycles,6020
monkfish_ring,bench_full_queue_fill,126
monkfish_ring,bench_hot_spot_bound_pct,25
monkfish_ring,bench_hot_spot_pct,9.1
monkfish_ring,bench_mbist_cycles,4841
monkfish_ring,bench_mbist_session_cycles,2625
monkfish_ring,bench_neighbour_0_before_pct,100
monkfish_ring,bench_neighbour_0_pct,100
monkfish_ring,bench_neighbour_6_before_pct,100
monkfish_ring,bench_neighbour_6_pct,100
monkfish_ring,bench_neighbour_7_before_pct,100
monkfish_ring,bench_neighbour_7_pct,100
monkfish_ring,bench_queue_limit_fill,128
monkfish_ring,bench_reserve_fairness_0_pct,33.25
monkfish_ring,bench_reserve_fairness_1_pct,35.15
monkfish_ring,bench_reserve_fairness_2_pct,8.15
monkfish_ring,bench_reserve_fairness_3_pct,7.1
monkfish_ring,bench_reserve_fairness_4_pct,6.2
monkfish_ring,bench_reserve_fairness_5_pct,5.45
monkfish_ring,bench_reserve_fairness_6_pct,4.75
monkfish_ring,bench_reserve_fairness_7_pct,4.15
monkfish_ring,bench_reserve_fairness_wait_max,283
monkfish_ring,bench_reserve_release_pct,100
monkfish_ring,bench_short_stall_pct,100
monkfish_ring,bench_single_drain_7_cycles_per_record,3
monkfish_ring,bench_spilled_0,460
monkfish_ring,bench_spilled_7,602
monkfish_ring,bench_stall_drain_cycles,401
monkfish_ring,bench_starve_wait_max,56
monkfish_ring,bench_starve_wait_max_age8,35
monkfish_ring,bench_starved_stop_pct,6.23
monkfish_ring,bench_stream_1_pct,39.83
monkfish_ring,bench_stream_2_pct,41.97
monkfish_ring,bench_stream_3_pct,43.67
monkfish_ring,bench_stream_4_pct,50.07
monkfish_ring,bench_stream_5_pct,50.07
monkfish_ring,bench_stream_6_pct,50.17
monkfish_ring,bench_stream_7_pct,50.3
monkfish_ring,bench_sweep_points,136
monkfish_ring,bench_throughput_pct,100
monkfish_ring,bench_uniform_bound_pct,25
monkfish_ring,bench_uniform_pct,10.3
monkfish_ring,bench_uniform_self_bound_pct,22.22
monkfish_ring,bench_uniform_self_pct,10.6
monkfish_ring,bench_wait_max,95
monkfish_ring,bench_window_end_ns,4549.3
monkfish_ring,bench_window_start_ns,777.3
monkfish_ring,cell_area_um2,5746.5
monkfish_ring,core_area_um2,83718.4
monkfish_ring,die_area_um2,83870.6
monkfish_ring,excepted_endpoints,6172
monkfish_ring,exceptions,21
monkfish_ring,hold_slack_ns,0.015517
monkfish_ring,max_delays_ns,3.443
monkfish_ring,period_ns,0.943
monkfish_ring,power_mw,143.716
monkfish_ring,setup_slack_ns,0.126457
monkfish_ring,synth_cells,17272
monkfish_ring,timed_endpoints,99846
monkfish_ring,wire_length_um,655247
monkfish_ring_1200,bench_aging_exact_misses,0
monkfish_ring_1200,bench_all_to_one_bound_pct,14.29
monkfish_ring_1200,bench_all_to_one_pct,4.2
monkfish_ring_1200,bench_bank_drain_0_cycles_per_record,3.02
monkfish_ring_1200,bench_bank_drain_7_cycles_per_record,3
monkfish_ring_1200,bench_cycles,6020
monkfish_ring_1200,bench_full_queue_fill,126
monkfish_ring_1200,bench_hot_spot_bound_pct,25
monkfish_ring_1200,bench_hot_spot_pct,9
monkfish_ring_1200,bench_mbist_cycles,5135
monkfish_ring_1200,bench_mbist_session_cycles,2631
monkfish_ring_1200,bench_neighbour_0_before_pct,100
monkfish_ring_1200,bench_neighbour_0_pct,100
monkfish_ring_1200,bench_neighbour_6_before_pct,100
monkfish_ring_1200,bench_neighbour_6_pct,100
monkfish_ring_1200,bench_neighbour_7_before_pct,100
monkfish_ring_1200,bench_neighbour_7_pct,100
monkfish_ring_1200,bench_queue_limit_fill,128
monkfish_ring_1200,bench_reserve_fairness_0_pct,33.2
monkfish_ring_1200,bench_reserve_fairness_1_pct,35.25
monkfish_ring_1200,bench_reserve_fairness_2_pct,8.1
monkfish_ring_1200,bench_reserve_fairness_3_pct,7.05
monkfish_ring_1200,bench_reserve_fairness_4_pct,6.2
monkfish_ring_1200,bench_reserve_fairness_5_pct,5.45
monkfish_ring_1200,bench_reserve_fairness_6_pct,4.75
monkfish_ring_1200,bench_reserve_fairness_7_pct,4.15
monkfish_ring_1200,bench_reserve_fairness_wait_max,285
monkfish_ring_1200,bench_reserve_release_pct,100
monkfish_ring_1200,bench_short_stall_pct,100
monkfish_ring_1200,bench_single_drain_7_cycles_per_record,3
monkfish_ring_1200,bench_spilled_0,471
monkfish_ring_1200,bench_spilled_7,623
monkfish_ring_1200,bench_stall_drain_cycles,401
monkfish_ring_1200,bench_starve_wait_max,56
monkfish_ring_1200,bench_starve_wait_max_age8,37
monkfish_ring_1200,bench_starved_stop_pct,6.23
monkfish_ring_1200,bench_stream_1_pct,39.83
monkfish_ring_1200,bench_stream_2_pct,41.97
monkfish_ring_1200,bench_stream_3_pct,43.67
monkfish_ring_1200,bench_stream_4_pct,50.07
monkfish_ring_1200,bench_stream_5_pct,50.07
monkfish_ring_1200,bench_stream_6_pct,50.17
monkfish_ring_1200,bench_stream_7_pct,50.3
monkfish_ring_1200,bench_sweep_points,136
monkfish_ring_1200,bench_throughput_pct,100
monkfish_ring_1200,bench_uniform_bound_pct,25
monkfish_ring_1200,bench_uniform_pct,11
monkfish_ring_1200,bench_uniform_self_bound_pct,22.22
monkfish_ring_1200,bench_uniform_self_pct,10.3
monkfish_ring_1200,bench_wait_max,95
monkfish_ring_1200,bench_window_end_ns,4032
monkfish_ring_1200,bench_window_start_ns,700
monkfish_ring_1200,cell_area_um2,5746.5
monkfish_ring_1200,core_area_um2,83718.4
monkfish_ring_1200,die_area_um2,83870.6
monkfish_ring_1200,excepted_endpoints,6172
monkfish_ring_1200,exceptions,21
monkfish_ring_1200,hold_slack_ns,0.015517
monkfish_ring_1200,max_delays_ns,3.333
monkfish_ring_1200,period_ns,0.833
monkfish_ring_1200,power_mw,158.285
monkfish_ring_1200,setup_slack_ns,0.025302
monkfish_ring_1200,synth_cells,17272
monkfish_ring_1200,timed_endpoints,99846
monkfish_ring_1200,wire_length_um,655247
monkfish_ring_eco,bench_aging_exact_misses,0
monkfish_ring_eco,bench_all_to_one_bound_pct,14.29
monkfish_ring_eco,bench_all_to_one_pct,4.2
monkfish_ring_eco,bench_bank_drain_0_cycles_per_record,3.02
monkfish_ring_eco,bench_bank_drain_7_cycles_per_record,3.02
monkfish_ring_eco,bench_cycles,6020
monkfish_ring_eco,bench_full_queue_fill,126
monkfish_ring_eco,bench_hot_spot_bound_pct,25
monkfish_ring_eco,bench_hot_spot_pct,9.1
monkfish_ring_eco,bench_mbist_cycles,4841
monkfish_ring_eco,bench_mbist_session_cycles,2624
monkfish_ring_eco,bench_neighbour_0_before_pct,100
monkfish_ring_eco,bench_neighbour_0_pct,100
monkfish_ring_eco,bench_neighbour_6_before_pct,100
monkfish_ring_eco,bench_neighbour_6_pct,100
monkfish_ring_eco,bench_neighbour_7_before_pct,100
monkfish_ring_eco,bench_neighbour_7_pct,100
monkfish_ring_eco,bench_reserve_fairness_0_pct,33.25
monkfish_ring_eco,bench_reserve_fairness_1_pct,35.15
monkfish_ring_eco,bench_reserve_fairness_2_pct,8.15
monkfish_ring_eco,bench_reserve_fairness_3_pct,7.1
monkfish_ring_eco,bench_reserve_fairness_4_pct,6.2
monkfish_ring_eco,bench_reserve_fairness_5_pct,5.45
monkfish_ring_eco,bench_reserve_fairness_6_pct,4.75
monkfish_ring_eco,bench_reserve_fairness_7_pct,4.15
monkfish_ring_eco,bench_reserve_fairness_wait_max,283
monkfish_ring_eco,bench_reserve_release_pct,100
monkfish_ring_eco,bench_short_stall_pct,100
monkfish_ring_eco,bench_single_drain_7_cycles_per_record,3
monkfish_ring_eco,bench_spilled_0,460
monkfish_ring_eco,bench_spilled_7,602
monkfish_ring_eco,bench_stall_drain_cycles,401
monkfish_ring_eco,bench_starve_wait_max,56
monkfish_ring_eco,bench_starve_wait_max_age8,35
monkfish_ring_eco,bench_starved_stop_pct,6.23
monkfish_ring_eco,bench_stream_1_pct,39.83
monkfish_ring_eco,bench_stream_2_pct,41.97
monkfish_ring_eco,bench_stream_3_pct,43.67
monkfish_ring_eco,bench_stream_4_pct,50.07
monkfish_ring_eco,bench_stream_5_pct,50.07
monkfish_ring_eco,bench_stream_6_pct,50.17
monkfish_ring_eco,bench_stream_7_pct,50.3
monkfish_ring_eco,bench_sweep_points,136
monkfish_ring_eco,bench_throughput_pct,100
monkfish_ring_eco,bench_uniform_bound_pct,25
monkfish_ring_eco,bench_uniform_pct,10.3
monkfish_ring_eco,bench_uniform_self_bound_pct,22.22
monkfish_ring_eco,bench_uniform_self_pct,10.6
monkfish_ring_eco,bench_wait_max,95
monkfish_ring_eco,bench_window_end_ns,4549.3
monkfish_ring_eco,bench_window_start_ns,777.3
monkfish_ring_eco,cell_area_um2,6204.42
monkfish_ring_eco,core_area_um2,83718.4
monkfish_ring_eco,die_area_um2,83870.6
monkfish_ring_eco,excepted_endpoints,6120
monkfish_ring_eco,exceptions,21
monkfish_ring_eco,hold_slack_ns,0.012112
monkfish_ring_eco,max_delays_ns,3.443
monkfish_ring_eco,period_ns,0.943
monkfish_ring_eco,power_mw,149.252
monkfish_ring_eco,setup_slack_ns,0.016213
monkfish_ring_eco,synth_cells,17547
monkfish_ring_eco,timed_endpoints,99682
monkfish_ring_eco,wire_length_um,650119
monkfish_ring_wide,bench_aging_exact_misses,0
monkfish_ring_wide,bench_all_to_one_bound_pct,14.29
monkfish_ring_wide,bench_all_to_one_pct,4.2
monkfish_ring_wide,bench_bank_drain_0_cycles_per_record,3.02
monkfish_ring_wide,bench_bank_drain_7_cycles_per_record,3.02
monkfish_ring_wide,bench_cycles,6020
monkfish_ring_wide,bench_full_queue_fill,126
monkfish_ring_wide,bench_hot_spot_bound_pct,25
monkfish_ring_wide,bench_hot_spot_pct,9.1
monkfish_ring_wide,bench_mbist_cycles,4078
monkfish_ring_wide,bench_mbist_session_cycles,2625
monkfish_ring_wide,bench_neighbour_0_before_pct,100
monkfish_ring_wide,bench_neighbour_0_pct,100
monkfish_ring_wide,bench_neighbour_6_before_pct,100
monkfish_ring_wide,bench_neighbour_6_pct,100
monkfish_ring_wide,bench_neighbour_7_before_pct,100
monkfish_ring_wide,bench_neighbour_7_pct,100
monkfish_ring_wide,bench_queue_limit_fill,128
monkfish_ring_wide,bench_reserve_fairness_0_pct,33.25
monkfish_ring_wide,bench_reserve_fairness_1_pct,35.15
monkfish_ring_wide,bench_reserve_fairness_2_pct,8.15
monkfish_ring_wide,bench_reserve_fairness_3_pct,7.1
monkfish_ring_wide,bench_reserve_fairness_4_pct,6.2
monkfish_ring_wide,bench_reserve_fairness_5_pct,5.45
monkfish_ring_wide,bench_reserve_fairness_6_pct,4.75
monkfish_ring_wide,bench_reserve_fairness_7_pct,4.15
monkfish_ring_wide,bench_reserve_fairness_wait_max,283
monkfish_ring_wide,bench_reserve_release_pct,100
monkfish_ring_wide,bench_short_stall_pct,100
monkfish_ring_wide,bench_single_drain_7_cycles_per_record,3
monkfish_ring_wide,bench_spilled_0,460
monkfish_ring_wide,bench_spilled_7,602
monkfish_ring_wide,bench_stall_drain_cycles,401
monkfish_ring_wide,bench_starve_wait_max,56
monkfish_ring_wide,bench_starve_wait_max_age8,35
monkfish_ring_wide,bench_starved_stop_pct,6.23
monkfish_ring_wide,bench_stream_1_pct,39.83
monkfish_ring_wide,bench_stream_2_pct,41.97
monkfish_ring_wide,bench_stream_3_pct,43.67
monkfish_ring_wide,bench_stream_4_pct,50.07
monkfish_ring_wide,bench_stream_5_pct,50.07
monkfish_ring_wide,bench_stream_6_pct,50.17
monkfish_ring_wide,bench_stream_7_pct,50.3
monkfish_ring_wide,bench_sweep_points,136
monkfish_ring_wide,bench_throughput_pct,100
monkfish_ring_wide,bench_uniform_bound_pct,25
monkfish_ring_wide,bench_uniform_pct,10.3
monkfish_ring_wide,bench_uniform_self_bound_pct,22.22
monkfish_ring_wide,bench_uniform_self_pct,10.6
monkfish_ring_wide,bench_wait_max,95
monkfish_ring_wide,bench_window_end_ns,4549.3
monkfish_ring_wide,bench_window_start_ns,777.3
monkfish_ring_wide,cell_area_um2,5934.79
monkfish_ring_wide,core_area_um2,83718.4
monkfish_ring_wide,die_area_um2,83870.6
monkfish_ring_wide,excepted_endpoints,5452
monkfish_ring_wide,exceptions,21
monkfish_ring_wide,hold_slack_ns,0.013631
monkfish_ring_wide,max_delays_ns,3.443
monkfish_ring_wide,period_ns,0.943
monkfish_ring_wide,power_mw,115.833
monkfish_ring_wide,setup_slack_ns,0.046996
monkfish_ring_wide,synth_cells,17144
monkfish_ring_wide,timed_endpoints,98534
monkfish_ring_wide,wire_length_um,634222
ring_tile,bench_aging_exact_misses,0
ring_tile,bench_all_to_one_bound_pct,14.29
ring_tile,bench_all_to_one_pct,4.2
ring_tile,bench_bank_drain_0_cycles_per_record,3.02
ring_tile,bench_bank_drain_7_cycles_per_record,3.02
ring_tile,bench_cycles,6020
ring_tile,bench_full_queue_fill,126
ring_tile,bench_hot_spot_bound_pct,25
ring_tile,bench_hot_spot_pct,9.1
ring_tile,bench_mbist_cycles,4841
ring_tile,bench_mbist_session_cycles,2625
ring_tile,bench_neighbour_0_before_pct,100
ring_tile,bench_neighbour_0_pct,100
ring_tile,bench_neighbour_6_before_pct,100
ring_tile,bench_neighbour_6_pct,100
ring_tile,bench_neighbour_7_before_pct,100
ring_tile,bench_neighbour_7_pct,100
ring_tile,bench_queue_limit_fill,128
ring_tile,bench_reserve_fairness_0_pct,33.25
ring_tile,bench_reserve_fairness_1_pct,35.15
ring_tile,bench_reserve_fairness_2_pct,8.15
ring_tile,bench_reserve_fairness_3_pct,7.1
ring_tile,bench_reserve_fairness_4_pct,6.2
ring_tile,bench_reserve_fairness_5_pct,5.45
ring_tile,bench_reserve_fairness_6_pct,4.75
ring_tile,bench_reserve_fairness_7_pct,4.15
ring_tile,bench_reserve_fairness_wait_max,283
ring_tile,bench_reserve_release_pct,100
ring_tile,bench_short_stall_pct,100
ring_tile,bench_single_drain_7_cycles_per_record,3
ring_tile,bench_spilled_0,460
ring_tile,bench_spilled_7,602
ring_tile,bench_stall_drain_cycles,401
ring_tile,bench_starve_wait_max,56
ring_tile,bench_starve_wait_max_age8,35
ring_tile,bench_starved_stop_pct,6.23
ring_tile,bench_stream_1_pct,39.83
ring_tile,bench_stream_2_pct,41.97
ring_tile,bench_stream_3_pct,43.67
ring_tile,bench_stream_4_pct,50.07
ring_tile,bench_stream_5_pct,50.07
ring_tile,bench_stream_6_pct,50.17
ring_tile,bench_stream_7_pct,50.3
ring_tile,bench_sweep_points,136
ring_tile,bench_throughput_pct,100
ring_tile,bench_uniform_bound_pct,25
ring_tile,bench_uniform_pct,10.3
ring_tile,bench_uniform_self_bound_pct,22.22
ring_tile,bench_uniform_self_pct,10.6
ring_tile,bench_wait_max,95
ring_tile,bench_window_end_ns,4549.3
ring_tile,bench_window_start_ns,777.3
ring_tile,cell_area_um2,2905.94
ring_tile,core_area_um2,4513.6
ring_tile,die_area_um2,4814.53
ring_tile,excepted_endpoints,0
ring_tile,exceptions,5
ring_tile,hold_slack_ns,0.010151
ring_tile,period_ns,0.943
ring_tile,power_mw,9.57951
ring_tile,setup_slack_ns,0.05906
ring_tile,synth_cells,11727
ring_tile,timed_endpoints,41631
ring_tile,wire_length_um,128524
ring_tile_1200,bench_aging_exact_misses,0
ring_tile_1200,bench_all_to_one_bound_pct,14.29
ring_tile_1200,bench_all_to_one_pct,4.2
ring_tile_1200,bench_bank_drain_0_cycles_per_record,3.02
ring_tile_1200,bench_bank_drain_7_cycles_per_record,3
ring_tile_1200,bench_cycles,6020
ring_tile_1200,bench_full_queue_fill,126
ring_tile_1200,bench_hot_spot_bound_pct,25
ring_tile_1200,bench_hot_spot_pct,9
ring_tile_1200,bench_mbist_cycles,5135
ring_tile_1200,bench_mbist_session_cycles,2631
ring_tile_1200,bench_neighbour_0_before_pct,100
ring_tile_1200,bench_neighbour_0_pct,100
ring_tile_1200,bench_neighbour_6_before_pct,100
ring_tile_1200,bench_neighbour_6_pct,100
ring_tile_1200,bench_neighbour_7_before_pct,100
ring_tile_1200,bench_neighbour_7_pct,100
ring_tile_1200,bench_queue_limit_fill,128
ring_tile_1200,bench_reserve_fairness_0_pct,33.2
ring_tile_1200,bench_reserve_fairness_1_pct,35.25
ring_tile_1200,bench_reserve_fairness_2_pct,8.1
ring_tile_1200,bench_reserve_fairness_3_pct,7.05
ring_tile_1200,bench_reserve_fairness_4_pct,6.2
ring_tile_1200,bench_reserve_fairness_5_pct,5.45
ring_tile_1200,bench_reserve_fairness_6_pct,4.75
ring_tile_1200,bench_reserve_fairness_7_pct,4.15
ring_tile_1200,bench_reserve_fairness_wait_max,285
ring_tile_1200,bench_reserve_release_pct,100
ring_tile_1200,bench_short_stall_pct,100
ring_tile_1200,bench_single_drain_7_cycles_per_record,3
ring_tile_1200,bench_spilled_0,471
ring_tile_1200,bench_spilled_7,623
ring_tile_1200,bench_stall_drain_cycles,401
ring_tile_1200,bench_starve_wait_max,56
ring_tile_1200,bench_starve_wait_max_age8,37
ring_tile_1200,bench_starved_stop_pct,6.23
ring_tile_1200,bench_stream_1_pct,39.83
ring_tile_1200,bench_stream_2_pct,41.97
ring_tile_1200,bench_stream_3_pct,43.67
ring_tile_1200,bench_stream_4_pct,50.07
ring_tile_1200,bench_stream_5_pct,50.07
ring_tile_1200,bench_stream_6_pct,50.17
ring_tile_1200,bench_stream_7_pct,50.3
ring_tile_1200,bench_sweep_points,136
ring_tile_1200,bench_throughput_pct,100
ring_tile_1200,bench_uniform_bound_pct,25
ring_tile_1200,bench_uniform_pct,11
ring_tile_1200,bench_uniform_self_bound_pct,22.22
ring_tile_1200,bench_uniform_self_pct,10.3
ring_tile_1200,bench_wait_max,95
ring_tile_1200,bench_window_end_ns,4032
ring_tile_1200,bench_window_start_ns,700
ring_tile_1200,cell_area_um2,2905.94
ring_tile_1200,core_area_um2,4513.6
ring_tile_1200,die_area_um2,4814.53
ring_tile_1200,excepted_endpoints,0
ring_tile_1200,exceptions,5
ring_tile_1200,hold_slack_ns,0.010151
ring_tile_1200,period_ns,0.833
ring_tile_1200,power_mw,10.8406
ring_tile_1200,setup_slack_ns,0.016843
ring_tile_1200,synth_cells,11727
ring_tile_1200,timed_endpoints,41631
ring_tile_1200,wire_length_um,128524
