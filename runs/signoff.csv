name,figure,value
dsr_encoder,cell_area_um2,3426.26
dsr_encoder,core_area_um2,9573.87
dsr_encoder,die_area_um2,9827.15
dsr_encoder,excepted_endpoints,0
dsr_encoder,exceptions,4
dsr_encoder,hold_slack_ns,0.00907
dsr_encoder,period_ns,0.889
dsr_encoder,power_mw,23.3196
dsr_encoder,setup_slack_ns,0.027214
dsr_encoder,synth_cells,23079
dsr_encoder,timed_endpoints,11406
dsr_encoder,wire_length_um,249763
dsr_lane,bench_echo_latency_cycles,10
dsr_lane,bench_encoder_bits_per_cycle,37.535
dsr_lane,bench_readout_re_per_cycle,1
dsr_lane,cell_area_um2,3578.78
dsr_lane,core_area_um2,14236.6
dsr_lane,die_area_um2,14502.2
dsr_lane,excepted_endpoints,0
dsr_lane,exceptions,4
dsr_lane,hold_slack_ns,0.004684
dsr_lane,period_ns,0.889
dsr_lane,power_mw,37.2918
dsr_lane,setup_slack_ns,0.013278
dsr_lane,synth_cells,21437
dsr_lane,timed_endpoints,16436
dsr_lane,wire_length_um,151097
dsr_top,bench_echo_latency_cycles,10
dsr_top,bench_encoder_bits_per_cycle,37.535
dsr_top,bench_readout_re_per_cycle,1
dsr_top,cell_area_um2,2768.63
dsr_top,core_area_um2,82128.5
dsr_top,die_area_um2,82784.7
dsr_top,excepted_endpoints,712
dsr_top,exceptions,15
dsr_top,hold_slack_ns,0.006965
dsr_top,max_delays_ns,15.889
dsr_top,period_ns,0.889
dsr_top,power_mw,180.595
dsr_top,setup_slack_ns,0.061108
dsr_top,synth_cells,12914
dsr_top,timed_endpoints,18350
dsr_top,wire_length_um,285470
dsr_top_eco,bench_echo_latency_cycles,10
dsr_top_eco,bench_encoder_bits_per_cycle,37.535
dsr_top_eco,bench_readout_re_per_cycle,1
dsr_top_eco,cell_area_um2,2778.53
dsr_top_eco,core_area_um2,82128.5
dsr_top_eco,die_area_um2,82784.7
dsr_top_eco,eco_changed_cells,531
dsr_top_eco,excepted_endpoints,712
dsr_top_eco,exceptions,15
dsr_top_eco,hold_slack_ns,0.006803
dsr_top_eco,max_delays_ns,15.889
dsr_top_eco,period_ns,0.889
dsr_top_eco,power_mw,180.489
dsr_top_eco,setup_slack_ns,0.060794
dsr_top_eco,synth_cells,12914
dsr_top_eco,timed_endpoints,18350
dsr_top_eco,wire_length_um,304771
