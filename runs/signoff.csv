name,figure,value
aggregator,bench_batch_cycles,5335
aggregator,bench_levels_batch_cycles,1904
aggregator,bench_long_batch_cycles,7625
aggregator,bench_mbist_cycles,4818
aggregator,bench_merge_end_ns,18502
aggregator,bench_merge_start_ns,15398
aggregator,bench_order_adversarial_cycles,5276
aggregator,bench_order_carried_first_cycles,5097
aggregator,bench_order_carried_next_cycles,5087
aggregator,bench_order_clustered_cycles,5303
aggregator,bench_order_continuing_cycles,5299
aggregator,bench_order_continuing_next_cycles,5986
aggregator,bench_order_crossed_cycles,5378
aggregator,bench_order_fill_cycles,5337
aggregator,bench_order_hash_worst_cycles,5353
aggregator,bench_order_heavy_cycles,5323
aggregator,bench_order_random_cycles,5337
aggregator,bench_order_same_set_cycles,5276
aggregator,bench_order_split_cycles,5373
aggregator,bench_pass_one_cycles,2047
aggregator,bench_plan_cycles,147
aggregator,cell_area_um2,9481.1
aggregator,core_area_um2,158171
aggregator,die_area_um2,160328
aggregator,excepted_endpoints,3812
aggregator,exceptions,24
aggregator,hold_slack_ns,0.008273
aggregator,max_delays_ns,12.727
aggregator,period_ns,0.909
aggregator,power_mw,196.75
aggregator,setup_slack_ns,0.036693
aggregator,synth_cells,46467
aggregator,timed_endpoints,110709
aggregator,wire_length_um,701911
lane,bench_batch_cycles,5335
lane,bench_levels_batch_cycles,1904
lane,bench_long_batch_cycles,7625
lane,bench_mbist_cycles,4818
lane,bench_merge_end_ns,18502
lane,bench_merge_start_ns,15398
lane,bench_order_adversarial_cycles,5276
lane,bench_order_carried_first_cycles,5097
lane,bench_order_carried_next_cycles,5087
lane,bench_order_clustered_cycles,5303
lane,bench_order_continuing_cycles,5299
lane,bench_order_continuing_next_cycles,5986
lane,bench_order_crossed_cycles,5378
lane,bench_order_fill_cycles,5337
lane,bench_order_hash_worst_cycles,5353
lane,bench_order_heavy_cycles,5323
lane,bench_order_random_cycles,5337
lane,bench_order_same_set_cycles,5276
lane,bench_order_split_cycles,5373
lane,bench_pass_one_cycles,2047
lane,bench_plan_cycles,147
lane,cell_area_um2,10962.5
lane,core_area_um2,26173.3
lane,die_area_um2,26887.9
lane,excepted_endpoints,24
lane,exceptions,8
lane,hold_slack_ns,0.00852
lane,max_delays_ns,10
lane,period_ns,0.909
lane,power_mw,36.77
lane,setup_slack_ns,0.038759
lane,synth_cells,49701
lane,timed_endpoints,145528
lane,wire_length_um,399539
