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
gateway_ldpc_1600,cell_area_um2,17164.3
gateway_ldpc_1600,codeword_lane_cycles,134976
gateway_ldpc_1600,core_area_um2,33872.3
gateway_ldpc_1600,decode_latency_lane_cycles,135232
gateway_ldpc_1600,die_area_um2,34721.4
gateway_ldpc_1600,excepted_endpoints,0
gateway_ldpc_1600,exceptions,1
gateway_ldpc_1600,hold_slack_ns,0.007062
gateway_ldpc_1600,layer_latency_lane_cycles,2496
gateway_ldpc_1600,period_ns,0.625
gateway_ldpc_1600,power_mw,291.364
gateway_ldpc_1600,setup_slack_ns,0.023289
gateway_ldpc_1600,synth_cells,100024
gateway_ldpc_1600,timed_endpoints,137113
gateway_ldpc_1600,wire_length_um,897805
gateway_ldpc_1600_low_power,bench_codeword_cycles,2109
gateway_ldpc_1600_low_power,bench_decode_latency_cycles,2113
gateway_ldpc_1600_low_power,bench_lanes,64
gateway_ldpc_1600_low_power,bench_layer_latency_cycles,39
gateway_ldpc_1600_low_power,cell_area_um2,16960.2
gateway_ldpc_1600_low_power,codeword_lane_cycles,134976
gateway_ldpc_1600_low_power,core_area_um2,33872.3
gateway_ldpc_1600_low_power,decode_latency_lane_cycles,135232
gateway_ldpc_1600_low_power,die_area_um2,34721.4
gateway_ldpc_1600_low_power,excepted_endpoints,0
gateway_ldpc_1600_low_power,exceptions,1
gateway_ldpc_1600_low_power,hold_slack_ns,0.007224
gateway_ldpc_1600_low_power,layer_latency_lane_cycles,2496
gateway_ldpc_1600_low_power,period_ns,0.625
gateway_ldpc_1600_low_power,power_mw,227.067
gateway_ldpc_1600_low_power,setup_slack_ns,0.025991
gateway_ldpc_1600_low_power,synth_cells,100319
gateway_ldpc_1600_low_power,timed_endpoints,136927
gateway_ldpc_1600_low_power,wire_length_um,899954
gateway_ldpc_eco,bench_codeword_cycles,2109
gateway_ldpc_eco,bench_decode_latency_cycles,2113
gateway_ldpc_eco,bench_lanes,64
gateway_ldpc_eco,bench_layer_latency_cycles,39
gateway_ldpc_eco,cell_area_um2,17106.9
gateway_ldpc_eco,codeword_lane_cycles,134976
gateway_ldpc_eco,core_area_um2,33872.3
gateway_ldpc_eco,decode_latency_lane_cycles,135232
gateway_ldpc_eco,die_area_um2,34721.4
gateway_ldpc_eco,excepted_endpoints,0
gateway_ldpc_eco,exceptions,1
gateway_ldpc_eco,hold_slack_ns,0.006694
gateway_ldpc_eco,layer_latency_lane_cycles,2496
gateway_ldpc_eco,period_ns,0.709
gateway_ldpc_eco,power_mw,258.613
gateway_ldpc_eco,setup_slack_ns,0.035602
gateway_ldpc_eco,synth_cells,99736
gateway_ldpc_eco,timed_endpoints,137413
gateway_ldpc_eco,wire_length_um,842299
gateway_ldpc_low_power,bench_codeword_cycles,2109
gateway_ldpc_low_power,bench_decode_latency_cycles,2113
gateway_ldpc_low_power,bench_lanes,64
gateway_ldpc_low_power,bench_layer_latency_cycles,39
gateway_ldpc_low_power,cell_area_um2,16986.3
gateway_ldpc_low_power,codeword_lane_cycles,134976
gateway_ldpc_low_power,core_area_um2,33872.3
gateway_ldpc_low_power,decode_latency_lane_cycles,135232
gateway_ldpc_low_power,die_area_um2,34721.4
gateway_ldpc_low_power,excepted_endpoints,0
gateway_ldpc_low_power,exceptions,1
gateway_ldpc_low_power,hold_slack_ns,0.006817
gateway_ldpc_low_power,layer_latency_lane_cycles,2496
gateway_ldpc_low_power,period_ns,0.709
gateway_ldpc_low_power,power_mw,202.975
gateway_ldpc_low_power,setup_slack_ns,0.015772
gateway_ldpc_low_power,synth_cells,99459
gateway_ldpc_low_power,timed_endpoints,137142
gateway_ldpc_low_power,wire_length_um,893209
gateway_ldpc_low_power_compact,bench_codeword_cycles,2109
gateway_ldpc_low_power_compact,bench_decode_latency_cycles,2113
gateway_ldpc_low_power_compact,bench_lanes,64
gateway_ldpc_low_power_compact,bench_layer_latency_cycles,39
gateway_ldpc_low_power_compact,cell_area_um2,16855.2
gateway_ldpc_low_power_compact,codeword_lane_cycles,134976
gateway_ldpc_low_power_compact,core_area_um2,30051.1
gateway_ldpc_low_power_compact,decode_latency_lane_cycles,135232
gateway_ldpc_low_power_compact,die_area_um2,30851.3
gateway_ldpc_low_power_compact,excepted_endpoints,0
gateway_ldpc_low_power_compact,exceptions,1
gateway_ldpc_low_power_compact,hold_slack_ns,0.007507
gateway_ldpc_low_power_compact,layer_latency_lane_cycles,2496
gateway_ldpc_low_power_compact,period_ns,0.709
gateway_ldpc_low_power_compact,power_mw,200.874
gateway_ldpc_low_power_compact,setup_slack_ns,0.027032
gateway_ldpc_low_power_compact,synth_cells,99459
gateway_ldpc_low_power_compact,timed_endpoints,137142
gateway_ldpc_low_power_compact,wire_length_um,806807
