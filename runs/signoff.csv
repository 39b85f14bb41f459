name,figure,value
dsr_encoder,cell_area_um2,3537.75
dsr_encoder,core_area_um2,9573.87
dsr_encoder,die_area_um2,9827.15
dsr_encoder,excepted_endpoints,0
dsr_encoder,exceptions,4
dsr_encoder,hold_slack_ns,0.006921
dsr_encoder,period_ns,0.889
dsr_encoder,power_mw,22.843
dsr_encoder,setup_slack_ns,0.025967
dsr_encoder,synth_cells,23079
dsr_encoder,timed_endpoints,11406
dsr_encoder,wire_length_um,252405
dsr_encoder_1200,cell_area_um2,3465.97
dsr_encoder_1200,core_area_um2,9573.87
dsr_encoder_1200,die_area_um2,9827.15
dsr_encoder_1200,excepted_endpoints,0
dsr_encoder_1200,exceptions,4
dsr_encoder_1200,hold_slack_ns,0.004444
dsr_encoder_1200,period_ns,0.833
dsr_encoder_1200,power_mw,25.0933
dsr_encoder_1200,setup_slack_ns,0.009069
dsr_encoder_1200,synth_cells,23527
dsr_encoder_1200,timed_endpoints,11406
dsr_encoder_1200,wire_length_um,258719
dsr_lane,bench_echo_latency_cycles,10
dsr_lane,bench_encoder_bits_per_cycle,37.535
dsr_lane,bench_readout_re_per_cycle,1
dsr_lane,cell_area_um2,3621.51
dsr_lane,core_area_um2,14236.6
dsr_lane,die_area_um2,14502.2
dsr_lane,excepted_endpoints,0
dsr_lane,exceptions,4
dsr_lane,hold_slack_ns,0.004503
dsr_lane,period_ns,0.889
dsr_lane,power_mw,37.2682
dsr_lane,setup_slack_ns,0.011338
dsr_lane,synth_cells,21606
dsr_lane,timed_endpoints,16432
dsr_lane,wire_length_um,148222
dsr_lane_1200,bench_echo_latency_cycles,10
dsr_lane_1200,bench_encoder_bits_per_cycle,37.535
dsr_lane_1200,bench_readout_re_per_cycle,1
dsr_lane_1200,cell_area_um2,3630.67
dsr_lane_1200,core_area_um2,14236.6
dsr_lane_1200,die_area_um2,14502.2
dsr_lane_1200,excepted_endpoints,0
dsr_lane_1200,exceptions,4
dsr_lane_1200,hold_slack_ns,0.006516
dsr_lane_1200,period_ns,0.833
dsr_lane_1200,power_mw,39.7599
dsr_lane_1200,setup_slack_ns,0.012347
dsr_lane_1200,synth_cells,22408
dsr_lane_1200,timed_endpoints,16432
dsr_lane_1200,wire_length_um,151213
dsr_top,bench_echo_latency_cycles,10
dsr_top,bench_encoder_bits_per_cycle,37.535
dsr_top,bench_readout_re_per_cycle,1
dsr_top,cell_area_um2,2921.63
dsr_top,core_area_um2,82128.5
dsr_top,die_area_um2,82784.7
dsr_top,excepted_endpoints,1340
dsr_top,exceptions,15
dsr_top,hold_slack_ns,0.010837
dsr_top,max_delays_ns,15.889
dsr_top,period_ns,0.889
dsr_top,power_mw,180.21
dsr_top,setup_slack_ns,0.065184
dsr_top,synth_cells,13030
dsr_top,timed_endpoints,18452
dsr_top,wire_length_um,301262
dsr_top_1200,bench_echo_latency_cycles,10
dsr_top_1200,bench_encoder_bits_per_cycle,37.535
dsr_top_1200,bench_readout_re_per_cycle,1
dsr_top_1200,cell_area_um2,2875.38
dsr_top_1200,core_area_um2,82128.5
dsr_top_1200,die_area_um2,82784.7
dsr_top_1200,excepted_endpoints,1340
dsr_top_1200,exceptions,15
dsr_top_1200,hold_slack_ns,0.008569
dsr_top_1200,max_delays_ns,15.833
dsr_top_1200,period_ns,0.833
dsr_top_1200,power_mw,193.162
dsr_top_1200,setup_slack_ns,0.052247
dsr_top_1200,synth_cells,12953
dsr_top_1200,timed_endpoints,18452
dsr_top_1200,wire_length_um,292183
dsr_top_clear,bench_echo_latency_cycles,10
dsr_top_clear,bench_encoder_bits_per_cycle,37.535
dsr_top_clear,bench_readout_re_per_cycle,1
dsr_top_clear,cell_area_um2,2923.26
dsr_top_clear,core_area_um2,82128.5
dsr_top_clear,die_area_um2,82784.7
dsr_top_clear,eco_changed_cells,330
dsr_top_clear,excepted_endpoints,1348
dsr_top_clear,exceptions,15
dsr_top_clear,hold_slack_ns,0.008141
dsr_top_clear,max_delays_ns,15.889
dsr_top_clear,period_ns,0.889
dsr_top_clear,power_mw,180.361
dsr_top_clear,setup_slack_ns,0.072553
dsr_top_clear,synth_cells,13115
dsr_top_clear,timed_endpoints,18438
dsr_top_clear,wire_length_um,295619
dsr_top_eco,bench_echo_latency_cycles,10
dsr_top_eco,bench_encoder_bits_per_cycle,37.535
dsr_top_eco,bench_readout_re_per_cycle,1
dsr_top_eco,cell_area_um2,2930.83
dsr_top_eco,core_area_um2,82128.5
dsr_top_eco,die_area_um2,82784.7
dsr_top_eco,eco_changed_cells,606
dsr_top_eco,excepted_endpoints,1340
dsr_top_eco,exceptions,15
dsr_top_eco,hold_slack_ns,0.010837
dsr_top_eco,max_delays_ns,15.889
dsr_top_eco,period_ns,0.889
dsr_top_eco,power_mw,180.17
dsr_top_eco,setup_slack_ns,0.022128
dsr_top_eco,synth_cells,13030
dsr_top_eco,timed_endpoints,18452
dsr_top_eco,wire_length_um,330992
dsr_top_eco_1200,bench_echo_latency_cycles,10
dsr_top_eco_1200,bench_encoder_bits_per_cycle,37.535
dsr_top_eco_1200,bench_readout_re_per_cycle,1
dsr_top_eco_1200,cell_area_um2,2883.6
dsr_top_eco_1200,core_area_um2,82128.5
dsr_top_eco_1200,die_area_um2,82784.7
dsr_top_eco_1200,eco_changed_cells,554
dsr_top_eco_1200,excepted_endpoints,1340
dsr_top_eco_1200,exceptions,15
dsr_top_eco_1200,hold_slack_ns,0.008464
dsr_top_eco_1200,max_delays_ns,15.833
dsr_top_eco_1200,period_ns,0.833
dsr_top_eco_1200,power_mw,193.073
dsr_top_eco_1200,setup_slack_ns,0.046486
dsr_top_eco_1200,synth_cells,12953
dsr_top_eco_1200,timed_endpoints,18452
dsr_top_eco_1200,wire_length_um,315603
dsr_top_eco_clear,bench_echo_latency_cycles,10
dsr_top_eco_clear,bench_encoder_bits_per_cycle,37.535
dsr_top_eco_clear,bench_readout_re_per_cycle,1
dsr_top_eco_clear,cell_area_um2,2935.01
dsr_top_eco_clear,core_area_um2,82128.5
dsr_top_eco_clear,die_area_um2,82784.7
dsr_top_eco_clear,eco_changed_cells,359
dsr_top_eco_clear,excepted_endpoints,1348
dsr_top_eco_clear,exceptions,15
dsr_top_eco_clear,hold_slack_ns,0.007734
dsr_top_eco_clear,max_delays_ns,15.889
dsr_top_eco_clear,period_ns,0.889
dsr_top_eco_clear,power_mw,180.269
dsr_top_eco_clear,setup_slack_ns,0.033817
dsr_top_eco_clear,synth_cells,13115
dsr_top_eco_clear,timed_endpoints,18438
dsr_top_eco_clear,wire_length_um,314929
dsr_top_eco_metal,bench_echo_latency_cycles,10
dsr_top_eco_metal,bench_encoder_bits_per_cycle,37.535
dsr_top_eco_metal,bench_readout_re_per_cycle,1
dsr_top_eco_metal,cell_area_um2,2901.9
dsr_top_eco_metal,core_area_um2,82128.5
dsr_top_eco_metal,die_area_um2,82784.7
dsr_top_eco_metal,excepted_endpoints,712
dsr_top_eco_metal,exceptions,15
dsr_top_eco_metal,hold_slack_ns,0.003848
dsr_top_eco_metal,max_delays_ns,15.889
dsr_top_eco_metal,period_ns,0.889
dsr_top_eco_metal,power_mw,180.249
dsr_top_eco_metal,setup_slack_ns,0.037163
dsr_top_eco_metal,synth_cells,12894
dsr_top_eco_metal,timed_endpoints,18350
dsr_top_eco_metal,wire_length_um,312725
dsr_top_eco_metal_1200,bench_echo_latency_cycles,10
dsr_top_eco_metal_1200,bench_encoder_bits_per_cycle,37.535
dsr_top_eco_metal_1200,bench_readout_re_per_cycle,1
dsr_top_eco_metal_1200,cell_area_um2,2876.58
dsr_top_eco_metal_1200,core_area_um2,82128.5
dsr_top_eco_metal_1200,die_area_um2,82784.7
dsr_top_eco_metal_1200,excepted_endpoints,712
dsr_top_eco_metal_1200,exceptions,15
dsr_top_eco_metal_1200,hold_slack_ns,0.006183
dsr_top_eco_metal_1200,max_delays_ns,15.833
dsr_top_eco_metal_1200,period_ns,0.833
dsr_top_eco_metal_1200,power_mw,193.314
dsr_top_eco_metal_1200,setup_slack_ns,0.032417
dsr_top_eco_metal_1200,synth_cells,12787
dsr_top_eco_metal_1200,timed_endpoints,18350
dsr_top_eco_metal_1200,wire_length_um,320817
dsr_top_metal,bench_echo_latency_cycles,10
dsr_top_metal,bench_encoder_bits_per_cycle,37.535
dsr_top_metal,bench_readout_re_per_cycle,1
dsr_top_metal,cell_area_um2,2892.38
dsr_top_metal,core_area_um2,82128.5
dsr_top_metal,die_area_um2,82784.7
dsr_top_metal,excepted_endpoints,712
dsr_top_metal,exceptions,15
dsr_top_metal,hold_slack_ns,0.008147
dsr_top_metal,max_delays_ns,15.889
dsr_top_metal,period_ns,0.889
dsr_top_metal,power_mw,180.351
dsr_top_metal,setup_slack_ns,0.072553
dsr_top_metal,synth_cells,12894
dsr_top_metal,timed_endpoints,18350
dsr_top_metal,wire_length_um,293630
dsr_top_metal_1200,bench_echo_latency_cycles,10
dsr_top_metal_1200,bench_encoder_bits_per_cycle,37.535
dsr_top_metal_1200,bench_readout_re_per_cycle,1
dsr_top_metal_1200,cell_area_um2,2868.06
dsr_top_metal_1200,core_area_um2,82128.5
dsr_top_metal_1200,die_area_um2,82784.7
dsr_top_metal_1200,excepted_endpoints,712
dsr_top_metal_1200,exceptions,15
dsr_top_metal_1200,hold_slack_ns,0.006153
dsr_top_metal_1200,max_delays_ns,15.833
dsr_top_metal_1200,period_ns,0.833
dsr_top_metal_1200,power_mw,193.422
dsr_top_metal_1200,setup_slack_ns,0.053692
dsr_top_metal_1200,synth_cells,12787
dsr_top_metal_1200,timed_endpoints,18350
dsr_top_metal_1200,wire_length_um,302241
