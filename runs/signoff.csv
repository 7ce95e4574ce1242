name,figure,value
spey_gw,bench_cycles,180629
spey_gw,bench_lane_rx_burst_frames,13
spey_gw,bench_lane_rx_mbps,1497
spey_gw,bench_lane_tx_mbps,1512
spey_gw,bench_rmii_a_tx_mbps,97
spey_gw,bench_rmii_b_tx_mbps,97
spey_gw,cell_area_um2,1.43746e+06
spey_gw,core_area_um2,3.61668e+06
spey_gw,die_area_um2,3.70455e+06
spey_gw,excepted_endpoints,75575
spey_gw,exceptions,32
spey_gw,hold_slack_ns,0.049311
spey_gw,max_delays_ns,76.333
spey_gw,multicycles,3
spey_gw,period_ns,8.333
spey_gw,power_mw,60.5956
spey_gw,setup_slack_ns,0.110407
spey_gw,synth_cells,68892
spey_gw,timed_endpoints,82767
spey_gw,wire_length_um,6.77539e+06
spey_gw-eco1,bench_cycles,180397
spey_gw-eco1,bench_lane_rx_burst_frames,13
spey_gw-eco1,bench_lane_rx_mbps,1497
spey_gw-eco1,bench_lane_tx_mbps,1512
spey_gw-eco1,bench_rmii_a_tx_mbps,97
spey_gw-eco1,bench_rmii_b_tx_mbps,97
spey_gw-eco1,cell_area_um2,1.41379e+06
spey_gw-eco1,core_area_um2,3.61668e+06
spey_gw-eco1,die_area_um2,3.70455e+06
spey_gw-eco1,excepted_endpoints,77726
spey_gw-eco1,exceptions,32
spey_gw-eco1,hold_slack_ns,0.063792
spey_gw-eco1,max_delays_ns,76.333
spey_gw-eco1,multicycles,3
spey_gw-eco1,period_ns,8.333
spey_gw-eco1,power_mw,59.5863
spey_gw-eco1,setup_slack_ns,0.181331
spey_gw-eco1,synth_cells,68789
spey_gw-eco1,timed_endpoints,82264
spey_gw-eco1,wire_length_um,6.58401e+06
spey_gw-survivors,bench_cycles,180397
spey_gw-survivors,bench_lane_rx_burst_frames,13
spey_gw-survivors,bench_lane_rx_mbps,1497
spey_gw-survivors,bench_lane_tx_mbps,1512
spey_gw-survivors,bench_rmii_a_tx_mbps,97
spey_gw-survivors,bench_rmii_b_tx_mbps,97
