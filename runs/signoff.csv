name,figure,value
dftp_lane,bench_full_load_sc_per_kcycle,4190
dftp_lane,bench_grid_sc_per_kcycle,7846
dftp_lane,bench_readout_latency_cycles,10
dftp_lane,cell_area_um2,10020.4
dftp_lane,core_area_um2,27137.6
dftp_lane,die_area_um2,28582.5
dftp_lane,excepted_endpoints,0
dftp_lane,exceptions,4
dftp_lane,hold_slack_ns,0.004605
dftp_lane,period_ns,0.8138
dftp_lane,power_mw,83.8139
dftp_lane,setup_slack_ns,0.000391
dftp_lane,synth_cells,63690
dftp_lane,timed_endpoints,40244
dftp_lane,wire_length_um,416571
dftp_lane_eco,bench_full_load_sc_per_kcycle,4190
dftp_lane_eco,bench_grid_sc_per_kcycle,7846
dftp_lane_eco,bench_readout_latency_cycles,10
dftp_lane_eco,cell_area_um2,10314.3
dftp_lane_eco,core_area_um2,27137.6
dftp_lane_eco,die_area_um2,28582.5
dftp_lane_eco,excepted_endpoints,0
dftp_lane_eco,exceptions,4
dftp_lane_eco,hold_slack_ns,0.003502
dftp_lane_eco,period_ns,0.8138
dftp_lane_eco,power_mw,84.2048
dftp_lane_eco,setup_slack_ns,-0.014832
dftp_lane_eco,synth_cells,65510
dftp_lane_eco,timed_endpoints,40824
dftp_lane_eco,wire_length_um,453954
dftp_top,bench_full_load_sc_per_kcycle,4190
dftp_top,bench_grid_sc_per_kcycle,7846
dftp_top,bench_readout_latency_cycles,10
dftp_top,cell_area_um2,6106.07
dftp_top,core_area_um2,35041.7
dftp_top,die_area_um2,284882
dftp_top,excepted_endpoints,295
dftp_top,exceptions,14
dftp_top,hold_slack_ns,0.005935
dftp_top,max_delays_ns,10.8138
dftp_top,period_ns,0.8138
dftp_top,power_mw,690.085
dftp_top,setup_slack_ns,0.002549
dftp_top,synth_cells,23617
dftp_top,timed_endpoints,36818
dftp_top,wire_length_um,798513
dftp_top_eco,bench_full_load_sc_per_kcycle,4190
dftp_top_eco,bench_grid_sc_per_kcycle,7846
dftp_top_eco,bench_readout_latency_cycles,10
dftp_top_eco,cell_area_um2,6106.07
dftp_top_eco,core_area_um2,35041.7
dftp_top_eco,die_area_um2,284882
dftp_top_eco,excepted_endpoints,295
dftp_top_eco,exceptions,14
dftp_top_eco,hold_slack_ns,0.005861
dftp_top_eco,max_delays_ns,10.8138
dftp_top_eco,period_ns,0.8138
dftp_top_eco,power_mw,693.223
dftp_top_eco,setup_slack_ns,0.002021
dftp_top_eco,synth_cells,23617
dftp_top_eco,timed_endpoints,36818
dftp_top_eco,wire_length_um,798513
