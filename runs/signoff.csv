name,figure,value
aggregator,bench_batch_cycles,5275
aggregator,bench_bucket_crowded_cycles,5275
aggregator,bench_levels_batch_cycles,1866
aggregator,bench_long_batch_cycles,7575
aggregator,bench_mbist_cycles,4818
aggregator,bench_merge_end_ns,18320
aggregator,bench_merge_start_ns,15217
aggregator,bench_order_adversarial_cycles,5275
aggregator,bench_order_carried_first_cycles,5077
aggregator,bench_order_carried_next_cycles,4401
aggregator,bench_order_carried_quads_cycles,5399
aggregator,bench_order_carried_quads_first_cycles,1362
aggregator,bench_order_clustered_cycles,5275
aggregator,bench_order_continuing_cycles,5251
aggregator,bench_order_continuing_next_cycles,5802
aggregator,bench_order_crossed_cycles,5275
aggregator,bench_order_fill_cycles,5275
aggregator,bench_order_hash_worst_cycles,5274
aggregator,bench_order_heavy_cycles,5275
aggregator,bench_order_random_cycles,5275
aggregator,bench_order_same_set_cycles,5275
aggregator,bench_order_split_cycles,5275
aggregator,bench_pass_one_cycles,2047
aggregator,bench_plan_cycles,87
aggregator,cell_area_um2,9787.6
aggregator,core_area_um2,158171
aggregator,die_area_um2,160328
aggregator,excepted_endpoints,3812
aggregator,exceptions,24
aggregator,hold_slack_ns,0.009418
aggregator,max_delays_ns,12.727
aggregator,period_ns,0.909
aggregator,power_mw,194.711
aggregator,setup_slack_ns,0.074338
aggregator,synth_cells,49279
aggregator,timed_endpoints,116073
aggregator,wire_length_um,693817
lane,bench_batch_cycles,5275
lane,bench_bucket_crowded_cycles,5275
lane,bench_levels_batch_cycles,1866
lane,bench_long_batch_cycles,7575
lane,bench_mbist_cycles,4818
lane,bench_merge_end_ns,18320
lane,bench_merge_start_ns,15217
lane,bench_order_adversarial_cycles,5275
lane,bench_order_carried_first_cycles,5077
lane,bench_order_carried_next_cycles,4401
lane,bench_order_carried_quads_cycles,5399
lane,bench_order_carried_quads_first_cycles,1362
lane,bench_order_clustered_cycles,5275
lane,bench_order_continuing_cycles,5251
lane,bench_order_continuing_next_cycles,5802
lane,bench_order_crossed_cycles,5275
lane,bench_order_fill_cycles,5275
lane,bench_order_hash_worst_cycles,5274
lane,bench_order_heavy_cycles,5275
lane,bench_order_random_cycles,5275
lane,bench_order_same_set_cycles,5275
lane,bench_order_split_cycles,5275
lane,bench_pass_one_cycles,2047
lane,bench_plan_cycles,87
lane,cell_area_um2,10962.5
lane,core_area_um2,26173.3
lane,die_area_um2,26887.9
lane,excepted_endpoints,24
lane,exceptions,8
lane,hold_slack_ns,0.00852
lane,max_delays_ns,10
lane,period_ns,0.909
lane,power_mw,36.7652
lane,setup_slack_ns,0.038759
lane,synth_cells,49701
lane,timed_endpoints,145528
lane,wire_length_um,399539
