name,figure,value
dsr_encoder,cell_area_um2,3678.55
dsr_encoder,core_area_um2,9573.87
dsr_encoder,die_area_um2,9827.15
dsr_encoder,excepted_endpoints,0
dsr_encoder,exceptions,4
dsr_encoder,hold_slack_ns,0.011135
dsr_encoder,period_ns,0.889
dsr_encoder,power_mw,30.3067
dsr_encoder,setup_slack_ns,0.02629
dsr_encoder,synth_cells,23079
dsr_encoder,timed_endpoints,11406
dsr_encoder,wire_length_um,253733
dsr_lane,bench_echo_latency_cycles,10
dsr_lane,bench_encoder_bits_per_cycle,37.535
dsr_lane,bench_readout_re_per_cycle,1
dsr_lane,cell_area_um2,3709.2
dsr_lane,core_area_um2,14236.6
dsr_lane,die_area_um2,14502.2
dsr_lane,excepted_endpoints,0
dsr_lane,exceptions,4
dsr_lane,hold_slack_ns,0.010646
dsr_lane,period_ns,0.889
dsr_lane,power_mw,61.9903
dsr_lane,setup_slack_ns,0.01548
dsr_lane,synth_cells,21437
dsr_lane,timed_endpoints,16436
dsr_lane,wire_length_um,151621
dsr_top,bench_echo_latency_cycles,10
dsr_top,bench_encoder_bits_per_cycle,37.535
dsr_top,bench_readout_re_per_cycle,1
dsr_top,cell_area_um2,2945.6
dsr_top,core_area_um2,82128.5
dsr_top,die_area_um2,82784.7
dsr_top,excepted_endpoints,712
dsr_top,exceptions,15
dsr_top,hold_slack_ns,0.006821
dsr_top,max_delays_ns,15.889
dsr_top,period_ns,0.889
dsr_top,power_mw,286.495
dsr_top,setup_slack_ns,0.081398
dsr_top,synth_cells,12914
dsr_top,timed_endpoints,18350
dsr_top,wire_length_um,290495
dsr_top_eco,bench_echo_latency_cycles,10
dsr_top_eco,bench_encoder_bits_per_cycle,37.535
dsr_top_eco,bench_readout_re_per_cycle,1
dsr_top_eco,cell_area_um2,2958.49
dsr_top_eco,core_area_um2,82128.5
dsr_top_eco,die_area_um2,82784.7
dsr_top_eco,eco_changed_cells,634
dsr_top_eco,excepted_endpoints,712
dsr_top_eco,exceptions,15
dsr_top_eco,hold_slack_ns,0.006903
dsr_top_eco,max_delays_ns,15.889
dsr_top_eco,period_ns,0.889
dsr_top_eco,power_mw,286.449
dsr_top_eco,setup_slack_ns,0.058658
dsr_top_eco,synth_cells,12914
dsr_top_eco,timed_endpoints,18350
dsr_top_eco,wire_length_um,310864
