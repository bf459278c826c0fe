name,figure,value
link_port,bench_duplicate_ack_cycles,32
link_port,bench_first_refusal_cycles,152
link_port,bench_frame_interval_cycles,8
link_port,bench_live_port_interval_cycles,8
link_port,bench_max_skew_words,6
link_port,bench_mixed_frame_interval_cycles,9.53
link_port,bench_nack_replay_cycles,8
link_port,bench_one_way_store_interval_cycles,8
link_port,bench_recovered_request_interval_cycles,8
link_port,bench_response_interval_cycles,8
link_port,bench_store_interval_cycles,8
link_port,cell_area_um2,583382
link_port,core_area_um2,1.54278e+06
link_port,die_area_um2,1.57339e+06
link_port,excepted_endpoints,0
link_port,exceptions,6
link_port,hold_slack_ns,0.04594
link_port,period_ns,7.5
link_port,power_mw,31.6328
link_port,setup_slack_ns,0.460852
link_port,synth_cells,16994
link_port,timed_endpoints,45619
link_port,wire_length_um,1.80751e+06
link_top,bench_duplicate_ack_cycles,32
link_top,bench_first_refusal_cycles,152
link_top,bench_frame_interval_cycles,8
link_top,bench_live_port_interval_cycles,8
link_top,bench_max_skew_words,6
link_top,bench_mixed_frame_interval_cycles,9.53
link_top,bench_nack_replay_cycles,8
link_top,bench_one_way_store_interval_cycles,8
link_top,bench_recovered_request_interval_cycles,8
link_top,bench_response_interval_cycles,8
link_top,bench_store_interval_cycles,8
link_top,cell_area_um2,690303
link_top,core_area_um2,9.01316e+06
link_top,die_area_um2,9.07386e+06
link_top,excepted_endpoints,0
link_top,exceptions,6
link_top,hold_slack_ns,0.094765
link_top,period_ns,7.5
link_top,power_mw,166.556
link_top,setup_slack_ns,0.23643
link_top,synth_cells,21121
link_top,timed_endpoints,52939
link_top,wire_length_um,4.63545e+06
