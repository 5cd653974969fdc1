name,figure,value
tekoa_lb,bench_cycles,7460
tekoa_lb,bench_passthrough_bundles_per_fetch_bundle,1
tekoa_lb,bench_replay_bundles_per_cycle,1
tekoa_lb,bench_replay_instructions_per_cycle,15.97
tekoa_lb,bench_replay_window_cycles,2416
tekoa_lb,bench_replay_window_end_ns,6503.4
tekoa_lb,bench_replay_window_start_ns,3844.6
tekoa_lb,cell_area_um2,10164.1
tekoa_lb,core_area_um2,19943.1
tekoa_lb,die_area_um2,20575.3
tekoa_lb,die_aspect_ratio,1.6
tekoa_lb,excepted_endpoints,1288
tekoa_lb,exceptions,7
tekoa_lb,hold_slack_ns,0.011975
tekoa_lb,library_power_mw,52.5293
tekoa_lb,max_delays_ns,1.742
tekoa_lb,period_ns,0.909
tekoa_lb,power_mw,112.529
tekoa_lb,setup_slack_ns,0.081347
tekoa_lb,synth_cells,46477
tekoa_lb,timed_endpoints,60306
tekoa_lb,wire_length_um,847791
tekoa_lb_1200mhz,bench_cycles,8405
tekoa_lb_1200mhz,bench_passthrough_bundles_per_fetch_bundle,1
tekoa_lb_1200mhz,bench_replay_bundles_per_cycle,1
tekoa_lb_1200mhz,bench_replay_instructions_per_cycle,15.96
tekoa_lb_1200mhz,bench_replay_window_cycles,2049
tekoa_lb_1200mhz,bench_replay_window_end_ns,6726.9
tekoa_lb_1200mhz,bench_replay_window_start_ns,3548.2
tekoa_lb_1200mhz,cell_area_um2,10164.1
tekoa_lb_1200mhz,core_area_um2,19943.1
tekoa_lb_1200mhz,die_area_um2,20575.3
tekoa_lb_1200mhz,die_aspect_ratio,1.6
tekoa_lb_1200mhz,excepted_endpoints,1288
tekoa_lb_1200mhz,exceptions,7
tekoa_lb_1200mhz,hold_slack_ns,0.011975
tekoa_lb_1200mhz,library_power_mw,52.7364
tekoa_lb_1200mhz,max_delays_ns,0.833
tekoa_lb_1200mhz,period_ns,0.833
tekoa_lb_1200mhz,power_mw,118.336
tekoa_lb_1200mhz,setup_slack_ns,0.013169
tekoa_lb_1200mhz,synth_cells,46477
tekoa_lb_1200mhz,timed_endpoints,60306
tekoa_lb_1200mhz,wire_length_um,847791
tekoa_lb_min_trip,bench_cycles,7460
tekoa_lb_min_trip,bench_passthrough_bundles_per_fetch_bundle,1
tekoa_lb_min_trip,bench_replay_bundles_per_cycle,1
tekoa_lb_min_trip,bench_replay_instructions_per_cycle,15.97
tekoa_lb_min_trip,bench_replay_window_cycles,2416
tekoa_lb_min_trip,bench_replay_window_end_ns,6503.9
tekoa_lb_min_trip,bench_replay_window_start_ns,3845.1
tekoa_lb_min_trip,cell_area_um2,9964.77
tekoa_lb_min_trip,core_area_um2,19943.1
tekoa_lb_min_trip,die_area_um2,20575.3
tekoa_lb_min_trip,die_aspect_ratio,1.6
tekoa_lb_min_trip,excepted_endpoints,1284
tekoa_lb_min_trip,exceptions,7
tekoa_lb_min_trip,hold_slack_ns,0.0103
tekoa_lb_min_trip,library_power_mw,52.516
tekoa_lb_min_trip,max_delays_ns,0.909
tekoa_lb_min_trip,period_ns,0.909
tekoa_lb_min_trip,power_mw,112.516
tekoa_lb_min_trip,setup_slack_ns,0.026332
tekoa_lb_min_trip,synth_cells,46353
tekoa_lb_min_trip,timed_endpoints,60104
tekoa_lb_min_trip,wire_length_um,846964
tekoa_lb_no_block,bench_cycles,7460
tekoa_lb_no_block,bench_passthrough_bundles_per_fetch_bundle,1
tekoa_lb_no_block,bench_replay_bundles_per_cycle,1
tekoa_lb_no_block,bench_replay_instructions_per_cycle,15.97
tekoa_lb_no_block,bench_replay_window_cycles,2416
tekoa_lb_no_block,bench_replay_window_end_ns,6503.4
tekoa_lb_no_block,bench_replay_window_start_ns,3844.6
tekoa_lb_no_block,cell_area_um2,9975.78
tekoa_lb_no_block,core_area_um2,19943.1
tekoa_lb_no_block,die_area_um2,20575.3
tekoa_lb_no_block,die_aspect_ratio,1.6
tekoa_lb_no_block,excepted_endpoints,1288
tekoa_lb_no_block,exceptions,7
tekoa_lb_no_block,hold_slack_ns,0.010066
tekoa_lb_no_block,library_power_mw,53.1145
tekoa_lb_no_block,max_delays_ns,0.909
tekoa_lb_no_block,period_ns,0.909
tekoa_lb_no_block,power_mw,113.115
tekoa_lb_no_block,setup_slack_ns,0.032072
tekoa_lb_no_block,synth_cells,45940
tekoa_lb_no_block,timed_endpoints,60280
tekoa_lb_no_block,wire_length_um,852303
