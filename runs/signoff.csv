name,figure,value
tekoa_lb,bench_cycles,5110
tekoa_lb,bench_passthrough_bundles_per_fetch_bundle,1
tekoa_lb,cell_area_um2,9806.33
tekoa_lb,core_area_um2,19780.9
tekoa_lb,die_area_um2,20410
tekoa_lb,excepted_endpoints,1236
tekoa_lb,exceptions,7
tekoa_lb,hold_slack_ns,-0.003714
tekoa_lb,max_delays_ns,0.909
tekoa_lb,period_ns,0.909
tekoa_lb,setup_slack_ns,0.057575
tekoa_lb,synth_cells,45780
tekoa_lb,timed_endpoints,59178
tekoa_lb,wire_length_um,824594
