name,figure,value
erne_pbr,bench_block_cycles,4315
erne_pbr,bench_envelope_latency_cycles,21
erne_pbr,bench_fcw_latency_cycles,21
erne_pbr,bench_line_rate_from_ns,9354
erne_pbr,bench_line_rate_to_ns,34339
erne_pbr,bench_pass_cycles,1069
erne_pbr,cell_area_um2,11215.4
erne_pbr,core_area_um2,43731.4
erne_pbr,die_area_um2,46000.9
erne_pbr,excepted_endpoints,3566
erne_pbr,exceptions,28
erne_pbr,hold_slack_ns,0.004719
erne_pbr,max_delays_ns,10.889
erne_pbr,output_latency_difference,0
erne_pbr,period_ns,0.889
erne_pbr,power_mw,141.413
erne_pbr,setup_slack_ns,0.000817
erne_pbr,synth_cells,80431
erne_pbr,timed_endpoints,30870
erne_pbr,wire_length_um,475804
erne_pbr_env_floor,bench_block_cycles,4315
erne_pbr_env_floor,bench_envelope_latency_cycles,21
erne_pbr_env_floor,bench_fcw_latency_cycles,21
erne_pbr_env_floor,bench_line_rate_from_ns,9354
erne_pbr_env_floor,bench_line_rate_to_ns,34339
erne_pbr_env_floor,bench_pass_cycles,1069
erne_pbr_env_floor,cell_area_um2,11278.4
erne_pbr_env_floor,core_area_um2,43731.4
erne_pbr_env_floor,die_area_um2,46000.9
erne_pbr_env_floor,excepted_endpoints,3758
erne_pbr_env_floor,exceptions,28
erne_pbr_env_floor,hold_slack_ns,0.007078
erne_pbr_env_floor,max_delays_ns,10.889
erne_pbr_env_floor,output_latency_difference,0
erne_pbr_env_floor,period_ns,0.889
erne_pbr_env_floor,power_mw,141.594
erne_pbr_env_floor,setup_slack_ns,0.001026
erne_pbr_env_floor,synth_cells,80665
erne_pbr_env_floor,timed_endpoints,31206
erne_pbr_env_floor,wire_length_um,482424
