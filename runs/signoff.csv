name,figure,value
dsr_encoder,cell_area_um2,3692.46
dsr_encoder,core_area_um2,9573.87
dsr_encoder,die_area_um2,9827.15
dsr_encoder,excepted_endpoints,0
dsr_encoder,exceptions,2
dsr_encoder,hold_slack_ns,0.011131
dsr_encoder,period_ns,0.889
dsr_encoder,power_mw,30.3083
dsr_encoder,setup_slack_ns,0.003921
dsr_encoder,synth_cells,23114
dsr_encoder,timed_endpoints,13923
dsr_encoder,wire_length_um,253050
dsr_lane,bench_echo_latency_cycles,10
dsr_lane,bench_encoder_bits_per_cycle,37.535
dsr_lane,bench_readout_re_per_cycle,1
dsr_lane,cell_area_um2,3723.67
dsr_lane,core_area_um2,14236.6
dsr_lane,die_area_um2,14502.2
dsr_lane,excepted_endpoints,0
dsr_lane,exceptions,2
dsr_lane,hold_slack_ns,0.009154
dsr_lane,period_ns,0.889
dsr_lane,power_mw,61.9406
dsr_lane,setup_slack_ns,0.016494
dsr_lane,synth_cells,21437
dsr_lane,timed_endpoints,20091
dsr_lane,wire_length_um,151180
dsr_top,bench_echo_latency_cycles,10
dsr_top,bench_encoder_bits_per_cycle,37.535
dsr_top,bench_readout_re_per_cycle,1
dsr_top,cell_area_um2,2827.53
dsr_top,core_area_um2,82128.5
dsr_top,die_area_um2,82784.7
dsr_top,excepted_endpoints,712
dsr_top,exceptions,15
dsr_top,hold_slack_ns,0.003748
dsr_top,max_delays_ns,15.889
dsr_top,period_ns,0.889
dsr_top,power_mw,286.24
dsr_top,setup_slack_ns,0.073882
dsr_top,synth_cells,12914
dsr_top,timed_endpoints,18350
dsr_top,wire_length_um,294093
