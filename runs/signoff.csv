name,figure,value
aggregator,bench_batch_cycles,5336
aggregator,bench_levels_batch_cycles,1904
aggregator,bench_long_batch_cycles,7625
aggregator,bench_mbist_cycles,4818
aggregator,bench_merge_end_ns,18505
aggregator,bench_merge_start_ns,15401
aggregator,bench_order_adversarial_cycles,5275
aggregator,bench_order_carried_first_cycles,5108
aggregator,bench_order_carried_next_cycles,5780
aggregator,bench_order_clustered_cycles,5303
aggregator,bench_order_continuing_cycles,5302
aggregator,bench_order_continuing_next_cycles,6488
aggregator,bench_order_crossed_cycles,5378
aggregator,bench_order_fill_cycles,5338
aggregator,bench_order_hash_worst_cycles,5352
aggregator,bench_order_heavy_cycles,5323
aggregator,bench_order_random_cycles,5338
aggregator,bench_order_same_set_cycles,5275
aggregator,bench_pass_one_cycles,2047
aggregator,bench_plan_cycles,148
aggregator,cell_area_um2,9036.48
aggregator,core_area_um2,158171
aggregator,die_area_um2,160328
aggregator,excepted_endpoints,3772
aggregator,exceptions,24
aggregator,hold_slack_ns,0.008978
aggregator,max_delays_ns,12.727
aggregator,period_ns,0.909
aggregator,power_mw,193.626
aggregator,setup_slack_ns,0.031278
aggregator,synth_cells,45321
aggregator,timed_endpoints,102513
aggregator,wire_length_um,681869
lane,bench_batch_cycles,5336
lane,bench_levels_batch_cycles,1904
lane,bench_long_batch_cycles,7625
lane,bench_mbist_cycles,4818
lane,bench_merge_end_ns,18505
lane,bench_merge_start_ns,15401
lane,bench_order_adversarial_cycles,5275
lane,bench_order_carried_first_cycles,5108
lane,bench_order_carried_next_cycles,5780
lane,bench_order_clustered_cycles,5303
lane,bench_order_continuing_cycles,5302
lane,bench_order_continuing_next_cycles,6488
lane,bench_order_crossed_cycles,5378
lane,bench_order_fill_cycles,5338
lane,bench_order_hash_worst_cycles,5352
lane,bench_order_heavy_cycles,5323
lane,bench_order_random_cycles,5338
lane,bench_order_same_set_cycles,5275
lane,bench_pass_one_cycles,2047
lane,bench_plan_cycles,148
lane,cell_area_um2,10825
lane,core_area_um2,26173.3
lane,die_area_um2,26887.9
lane,excepted_endpoints,24
lane,exceptions,8
lane,hold_slack_ns,0.008565
lane,max_delays_ns,10
lane,period_ns,0.909
lane,power_mw,36.2375
lane,setup_slack_ns,0.035371
lane,synth_cells,49659
lane,timed_endpoints,145472
lane,wire_length_um,388088
