name,figure,value
aggregator,bench_batch_cycles,5315
aggregator,bench_long_batch_cycles,7227
aggregator,bench_mbist_cycles,4818
aggregator,bench_merge_end_ns,18065
aggregator,bench_merge_start_ns,15305
aggregator,bench_order_adversarial_cycles,7295
aggregator,bench_order_clustered_cycles,5281
aggregator,bench_order_random_cycles,5339
aggregator,bench_pass_one_cycles,2080
aggregator,bench_plan_cycles,94
aggregator,cell_area_um2,7925.56
aggregator,core_area_um2,176997
aggregator,die_area_um2,179290
aggregator,excepted_endpoints,3772
aggregator,exceptions,24
aggregator,hold_slack_ns,0.009499
aggregator,max_delays_ns,12.727
aggregator,period_ns,0.909
aggregator,power_mw,231.803
aggregator,setup_slack_ns,0.053848
aggregator,synth_cells,41874
aggregator,timed_endpoints,88181
aggregator,wire_length_um,612726
lane,bench_batch_cycles,5315
lane,bench_long_batch_cycles,7227
lane,bench_mbist_cycles,4818
lane,bench_merge_end_ns,18065
lane,bench_merge_start_ns,15305
lane,bench_order_adversarial_cycles,7295
lane,bench_order_clustered_cycles,5281
lane,bench_order_random_cycles,5339
lane,bench_pass_one_cycles,2080
lane,bench_plan_cycles,94
lane,cell_area_um2,12386.8
lane,core_area_um2,29981.1
lane,die_area_um2,30744.9
lane,excepted_endpoints,24
lane,exceptions,8
lane,hold_slack_ns,0.008491
lane,max_delays_ns,10
lane,period_ns,0.909
lane,power_mw,45.3029
lane,setup_slack_ns,0.053816
lane,synth_cells,61426
lane,timed_endpoints,152532
lane,wire_length_um,460685
