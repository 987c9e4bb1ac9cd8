name,figure,value
aggregator,bench_batch_cycles,5338
aggregator,bench_levels_batch_cycles,1813
aggregator,bench_long_batch_cycles,7259
aggregator,bench_mbist_cycles,4818
aggregator,bench_merge_end_ns,18168
aggregator,bench_merge_start_ns,15401
aggregator,bench_order_adversarial_cycles,5277
aggregator,bench_order_carried_first_cycles,5086
aggregator,bench_order_carried_next_cycles,5672
aggregator,bench_order_clustered_cycles,5305
aggregator,bench_order_continuing_cycles,5346
aggregator,bench_order_continuing_next_cycles,6435
aggregator,bench_order_crossed_cycles,5380
aggregator,bench_order_fill_cycles,5340
aggregator,bench_order_hash_worst_cycles,5354
aggregator,bench_order_heavy_cycles,5325
aggregator,bench_order_random_cycles,5340
aggregator,bench_order_same_set_cycles,5277
aggregator,bench_pass_one_cycles,2047
aggregator,bench_plan_cycles,148
aggregator,cell_area_um2,9119.29
aggregator,core_area_um2,170322
aggregator,die_area_um2,172542
aggregator,excepted_endpoints,3772
aggregator,exceptions,24
aggregator,hold_slack_ns,0.009689
aggregator,max_delays_ns,12.727
aggregator,period_ns,0.909
aggregator,power_mw,231.511
aggregator,setup_slack_ns,0.02951
aggregator,synth_cells,47936
aggregator,timed_endpoints,99741
aggregator,wire_length_um,691822
lane,bench_batch_cycles,5338
lane,bench_levels_batch_cycles,1813
lane,bench_long_batch_cycles,7259
lane,bench_mbist_cycles,4818
lane,bench_merge_end_ns,18168
lane,bench_merge_start_ns,15401
lane,bench_order_adversarial_cycles,5277
lane,bench_order_carried_first_cycles,5086
lane,bench_order_carried_next_cycles,5672
lane,bench_order_clustered_cycles,5305
lane,bench_order_continuing_cycles,5346
lane,bench_order_continuing_next_cycles,6435
lane,bench_order_crossed_cycles,5380
lane,bench_order_fill_cycles,5340
lane,bench_order_hash_worst_cycles,5354
lane,bench_order_heavy_cycles,5325
lane,bench_order_random_cycles,5340
lane,bench_order_same_set_cycles,5277
lane,bench_pass_one_cycles,2047
lane,bench_plan_cycles,148
lane,cell_area_um2,12172.8
lane,core_area_um2,28847.4
lane,die_area_um2,29594.4
lane,excepted_endpoints,24
lane,exceptions,8
lane,hold_slack_ns,0.007492
lane,max_delays_ns,10
lane,period_ns,0.909
lane,power_mw,44.5461
lane,setup_slack_ns,0.030582
lane,synth_cells,61426
lane,timed_endpoints,152532
lane,wire_length_um,446180
