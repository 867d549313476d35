name,figure,value
gateway_ldpc,bench_codeword_cycles,2109
gateway_ldpc,bench_decode_latency_cycles,2113
gateway_ldpc,bench_lanes,64
gateway_ldpc,bench_layer_latency_cycles,39
gateway_ldpc,cell_area_um2,17209.3
gateway_ldpc,codeword_lane_cycles,134976
gateway_ldpc,core_area_um2,33872.3
gateway_ldpc,decode_latency_lane_cycles,135232
gateway_ldpc,die_area_um2,34721.4
gateway_ldpc,excepted_endpoints,0
gateway_ldpc,exceptions,2
gateway_ldpc,hold_slack_ns,0.007118
gateway_ldpc,layer_latency_lane_cycles,2496
gateway_ldpc,period_ns,0.709
gateway_ldpc,power_mw,258.534
gateway_ldpc,setup_slack_ns,0.053169
gateway_ldpc,synth_cells,99302
gateway_ldpc,timed_endpoints,110698
gateway_ldpc,wire_length_um,895712
gateway_ldpc_1600,bench_codeword_cycles,2109
gateway_ldpc_1600,bench_decode_latency_cycles,2113
gateway_ldpc_1600,bench_lanes,64
gateway_ldpc_1600,bench_layer_latency_cycles,39
gateway_ldpc_1600,cell_area_um2,16982.9
gateway_ldpc_1600,codeword_lane_cycles,134976
gateway_ldpc_1600,core_area_um2,33872.3
gateway_ldpc_1600,decode_latency_lane_cycles,135232
gateway_ldpc_1600,die_area_um2,34721.4
gateway_ldpc_1600,excepted_endpoints,0
gateway_ldpc_1600,exceptions,1
gateway_ldpc_1600,hold_slack_ns,0.006092
gateway_ldpc_1600,layer_latency_lane_cycles,2496
gateway_ldpc_1600,period_ns,0.625
gateway_ldpc_1600,power_mw,288.328
gateway_ldpc_1600,setup_slack_ns,0.023498
gateway_ldpc_1600,synth_cells,99788
gateway_ldpc_1600,timed_endpoints,137073
gateway_ldpc_1600,wire_length_um,841661
gateway_ldpc_1600_low_power,bench_codeword_cycles,2109
gateway_ldpc_1600_low_power,bench_decode_latency_cycles,2113
gateway_ldpc_1600_low_power,bench_lanes,64
gateway_ldpc_1600_low_power,bench_layer_latency_cycles,39
gateway_ldpc_1600_low_power,cell_area_um2,17002.3
gateway_ldpc_1600_low_power,codeword_lane_cycles,134976
gateway_ldpc_1600_low_power,core_area_um2,33872.3
gateway_ldpc_1600_low_power,decode_latency_lane_cycles,135232
gateway_ldpc_1600_low_power,die_area_um2,34721.4
gateway_ldpc_1600_low_power,excepted_endpoints,0
gateway_ldpc_1600_low_power,exceptions,1
gateway_ldpc_1600_low_power,hold_slack_ns,0.006866
gateway_ldpc_1600_low_power,layer_latency_lane_cycles,2496
gateway_ldpc_1600_low_power,period_ns,0.625
gateway_ldpc_1600_low_power,power_mw,226.068
gateway_ldpc_1600_low_power,setup_slack_ns,0.031376
gateway_ldpc_1600_low_power,synth_cells,99576
gateway_ldpc_1600_low_power,timed_endpoints,136947
gateway_ldpc_1600_low_power,wire_length_um,895526
gateway_ldpc_eco,bench_codeword_cycles,2109
gateway_ldpc_eco,bench_decode_latency_cycles,2113
gateway_ldpc_eco,bench_lanes,64
gateway_ldpc_eco,bench_layer_latency_cycles,39
gateway_ldpc_eco,cell_area_um2,17104
gateway_ldpc_eco,codeword_lane_cycles,134976
gateway_ldpc_eco,core_area_um2,33872.3
gateway_ldpc_eco,decode_latency_lane_cycles,135232
gateway_ldpc_eco,die_area_um2,34721.4
gateway_ldpc_eco,excepted_endpoints,0
gateway_ldpc_eco,exceptions,1
gateway_ldpc_eco,hold_slack_ns,0.002404
gateway_ldpc_eco,layer_latency_lane_cycles,2496
gateway_ldpc_eco,period_ns,0.709
gateway_ldpc_eco,power_mw,257.35
gateway_ldpc_eco,setup_slack_ns,0.021156
gateway_ldpc_eco,synth_cells,100620
gateway_ldpc_eco,timed_endpoints,137463
gateway_ldpc_eco,wire_length_um,838418
gateway_ldpc_low_power,bench_codeword_cycles,2109
gateway_ldpc_low_power,bench_decode_latency_cycles,2113
gateway_ldpc_low_power,bench_lanes,64
gateway_ldpc_low_power,bench_layer_latency_cycles,39
gateway_ldpc_low_power,cell_area_um2,17013.8
gateway_ldpc_low_power,codeword_lane_cycles,134976
gateway_ldpc_low_power,core_area_um2,33872.3
gateway_ldpc_low_power,decode_latency_lane_cycles,135232
gateway_ldpc_low_power,die_area_um2,34721.4
gateway_ldpc_low_power,excepted_endpoints,0
gateway_ldpc_low_power,exceptions,1
gateway_ldpc_low_power,hold_slack_ns,0.007209
gateway_ldpc_low_power,layer_latency_lane_cycles,2496
gateway_ldpc_low_power,period_ns,0.709
gateway_ldpc_low_power,power_mw,202.831
gateway_ldpc_low_power,setup_slack_ns,0.029662
gateway_ldpc_low_power,synth_cells,99530
gateway_ldpc_low_power,timed_endpoints,137087
gateway_ldpc_low_power,wire_length_um,899375
gateway_ldpc_low_power_compact,bench_codeword_cycles,2109
gateway_ldpc_low_power_compact,bench_decode_latency_cycles,2113
gateway_ldpc_low_power_compact,bench_lanes,64
gateway_ldpc_low_power_compact,bench_layer_latency_cycles,39
gateway_ldpc_low_power_compact,cell_area_um2,17153.2
gateway_ldpc_low_power_compact,codeword_lane_cycles,134976
gateway_ldpc_low_power_compact,core_area_um2,30051.1
gateway_ldpc_low_power_compact,decode_latency_lane_cycles,135232
gateway_ldpc_low_power_compact,die_area_um2,30851.3
gateway_ldpc_low_power_compact,excepted_endpoints,0
gateway_ldpc_low_power_compact,exceptions,1
gateway_ldpc_low_power_compact,hold_slack_ns,0.007914
gateway_ldpc_low_power_compact,layer_latency_lane_cycles,2496
gateway_ldpc_low_power_compact,period_ns,0.709
gateway_ldpc_low_power_compact,power_mw,202.972
gateway_ldpc_low_power_compact,setup_slack_ns,0.047383
gateway_ldpc_low_power_compact,synth_cells,99530
gateway_ldpc_low_power_compact,timed_endpoints,137087
gateway_ldpc_low_power_compact,wire_length_um,829740
