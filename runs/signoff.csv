name,figure,value
link_port,bench_duplicate_ack_cycles,32
link_port,bench_first_refusal_cycles,152
link_port,bench_frame_interval_cycles,8
link_port,bench_lane_to_fabric_cycles,14
link_port,bench_lane_to_fabric_request_cycles,10
link_port,bench_lane_to_fabric_response_cycles,14
link_port,bench_live_port_interval_cycles,8
link_port,bench_max_skew_words,6
link_port,bench_mixed_frame_interval_cycles,8.66
link_port,bench_nack_replay_cycles,8
link_port,bench_one_way_store_interval_cycles,8
link_port,bench_random_order_frame_interval_cycles,9.02
link_port,bench_recovered_request_interval_cycles,8
link_port,bench_response_interval_cycles,8
link_port,bench_start_frame_interval_cycles,8
link_port,bench_store_interval_cycles,8
link_port,cell_area_um2,623949
link_port,core_area_um2,1.54278e+06
link_port,die_area_um2,1.57339e+06
link_port,excepted_endpoints,0
link_port,exceptions,8
link_port,hold_slack_ns,0.072572
link_port,period_ns,7.5
link_port,power_mw,19.9029
link_port,setup_slack_ns,0.373391
link_port,synth_cells,16793
link_port,timed_endpoints,61004
link_port,wire_length_um,1.87658e+06
link_top,bench_duplicate_ack_cycles,32
link_top,bench_first_refusal_cycles,152
link_top,bench_frame_interval_cycles,8
link_top,bench_lane_to_fabric_cycles,14
link_top,bench_lane_to_fabric_request_cycles,10
link_top,bench_lane_to_fabric_response_cycles,14
link_top,bench_live_port_interval_cycles,8
link_top,bench_max_skew_words,6
link_top,bench_mixed_frame_interval_cycles,8.66
link_top,bench_nack_replay_cycles,8
link_top,bench_one_way_store_interval_cycles,8
link_top,bench_random_order_frame_interval_cycles,9.02
link_top,bench_recovered_request_interval_cycles,8
link_top,bench_response_interval_cycles,8
link_top,bench_start_frame_interval_cycles,8
link_top,bench_store_interval_cycles,8
link_top,cell_area_um2,1.01485e+06
link_top,core_area_um2,9.01316e+06
link_top,die_area_um2,9.07386e+06
link_top,excepted_endpoints,0
link_top,exceptions,8
link_top,hold_slack_ns,0.101952
link_top,period_ns,7.5
link_top,power_mw,111.869
link_top,setup_slack_ns,0.136335
link_top,synth_cells,28598
link_top,timed_endpoints,98452
link_top,wire_length_um,6.26602e+06
