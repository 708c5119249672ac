name,figure,value
tse_cluster,bench_ack_to_completion_cycles,9
tse_cluster,bench_batch_cycles,17
tse_cluster,bench_single_cluster_batch_cycles,17
tse_cluster,cell_area_um2,2413.05
tse_cluster,core_area_um2,5561.86
tse_cluster,die_area_um2,5917.15
tse_cluster,excepted_endpoints,0
tse_cluster,exceptions,2
tse_cluster,hold_slack_ns,0.000301
tse_cluster,period_ns,1.176
tse_cluster,power_mw,21.2981
tse_cluster,setup_slack_ns,0.083014
tse_cluster,synth_cells,12079
tse_cluster,timed_endpoints,15974
tse_cluster,wire_length_um,92236.5
tse_hub,bench_ack_to_completion_cycles,9
tse_hub,bench_batch_cycles,17
tse_hub,bench_single_cluster_batch_cycles,17
tse_hub,cell_area_um2,3455.26
tse_hub,core_area_um2,7889.53
tse_hub,die_area_um2,8398.08
tse_hub,excepted_endpoints,0
tse_hub,exceptions,2
tse_hub,hold_slack_ns,0.002976
tse_hub,period_ns,1.176
tse_hub,power_mw,22.2476
tse_hub,setup_slack_ns,0.09392
tse_hub,synth_cells,18841
tse_hub,timed_endpoints,21738
tse_hub,wire_length_um,190375
tse_top,bench_ack_to_completion_cycles,9
tse_top,bench_batch_cycles,17
tse_top,bench_single_cluster_batch_cycles,17
tse_top,cell_area_um2,1346.81
tse_top,core_area_um2,40912.6
tse_top,die_area_um2,41803.8
tse_top,excepted_endpoints,1760
tse_top,exceptions,10
tse_top,hold_slack_ns,0.007987
tse_top,max_delays_ns,2.176
tse_top,period_ns,1.176
tse_top,power_mw,110.089
tse_top,setup_slack_ns,0.060034
tse_top,synth_cells,5755
tse_top,timed_endpoints,13816
tse_top,wire_length_um,69265.2
tse_top_mask_hold,bench_ack_to_completion_cycles,9
tse_top_mask_hold,bench_batch_cycles,17
tse_top_mask_hold,bench_single_cluster_batch_cycles,17
tse_top_mask_hold,cell_area_um2,1342.93
tse_top_mask_hold,core_area_um2,40912.6
tse_top_mask_hold,die_area_um2,41803.8
tse_top_mask_hold,excepted_endpoints,1764
tse_top_mask_hold,exceptions,10
tse_top_mask_hold,hold_slack_ns,0.008004
tse_top_mask_hold,max_delays_ns,2.176
tse_top_mask_hold,period_ns,1.176
tse_top_mask_hold,power_mw,110.196
tse_top_mask_hold,setup_slack_ns,0.060374
tse_top_mask_hold,synth_cells,5762
tse_top_mask_hold,timed_endpoints,13820
tse_top_mask_hold,wire_length_um,68949.4
