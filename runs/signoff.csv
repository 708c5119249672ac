name,figure,value
tse_cluster,bench_ack_to_completion_cycles,9
tse_cluster,bench_batch_cycles,17
tse_cluster,bench_single_cluster_batch_cycles,17
tse_cluster,cell_area_um2,2433.62
tse_cluster,core_area_um2,5561.86
tse_cluster,die_area_um2,5917.15
tse_cluster,excepted_endpoints,0
tse_cluster,exceptions,1
tse_cluster,hold_slack_ns,0.001071
tse_cluster,period_ns,1.176
tse_cluster,power_mw,21.3123
tse_cluster,setup_slack_ns,0.068883
tse_cluster,synth_cells,12079
tse_cluster,timed_endpoints,19761
tse_cluster,wire_length_um,92490.9
tse_cluster_1ghz,bench_ack_to_completion_cycles,9
tse_cluster_1ghz,bench_batch_cycles,17
tse_cluster_1ghz,bench_single_cluster_batch_cycles,17
tse_cluster_1ghz,cell_area_um2,2452.63
tse_cluster_1ghz,core_area_um2,5561.86
tse_cluster_1ghz,die_area_um2,5917.15
tse_cluster_1ghz,excepted_endpoints,0
tse_cluster_1ghz,exceptions,2
tse_cluster_1ghz,hold_slack_ns,0.006759
tse_cluster_1ghz,period_ns,1
tse_cluster_1ghz,power_mw,25.0828
tse_cluster_1ghz,setup_slack_ns,0.01969
tse_cluster_1ghz,synth_cells,12006
tse_cluster_1ghz,timed_endpoints,15974
tse_cluster_1ghz,wire_length_um,92623
tse_cluster_1ghz_lp,bench_ack_to_completion_cycles,9
tse_cluster_1ghz_lp,bench_batch_cycles,17
tse_cluster_1ghz_lp,bench_single_cluster_batch_cycles,17
tse_cluster_1ghz_lp,cell_area_um2,2464.19
tse_cluster_1ghz_lp,core_area_um2,5561.86
tse_cluster_1ghz_lp,die_area_um2,5917.15
tse_cluster_1ghz_lp,excepted_endpoints,0
tse_cluster_1ghz_lp,exceptions,2
tse_cluster_1ghz_lp,hold_slack_ns,0.007322
tse_cluster_1ghz_lp,logic_power_mw,3.31294
tse_cluster_1ghz_lp,period_ns,1
tse_cluster_1ghz_lp,power_mw,14.0094
tse_cluster_1ghz_lp,setup_slack_ns,0.0209
tse_cluster_1ghz_lp,synth_cells,12080
tse_cluster_1ghz_lp,timed_endpoints,15988
tse_cluster_1ghz_lp,wire_length_um,94583.6
tse_cluster_1ghz_spare,bench_ack_to_completion_cycles,9
tse_cluster_1ghz_spare,bench_batch_cycles,17
tse_cluster_1ghz_spare,bench_single_cluster_batch_cycles,17
tse_cluster_1ghz_spare,cell_area_um2,2451.19
tse_cluster_1ghz_spare,core_area_um2,5561.86
tse_cluster_1ghz_spare,die_area_um2,5917.15
tse_cluster_1ghz_spare,excepted_endpoints,0
tse_cluster_1ghz_spare,exceptions,2
tse_cluster_1ghz_spare,hold_slack_ns,0.006268
tse_cluster_1ghz_spare,period_ns,1
tse_cluster_1ghz_spare,power_mw,25.0213
tse_cluster_1ghz_spare,setup_slack_ns,0.02842
tse_cluster_1ghz_spare,synth_cells,12006
tse_cluster_1ghz_spare,timed_endpoints,15974
tse_cluster_1ghz_spare,wire_length_um,90830.1
tse_cluster_row,bench_ack_to_completion_cycles,9
tse_cluster_row,bench_batch_cycles,17
tse_cluster_row,bench_single_cluster_batch_cycles,17
tse_cluster_row,cell_area_um2,2466.48
tse_cluster_row,core_area_um2,5598.72
tse_cluster_row,die_area_um2,5929.98
tse_cluster_row,excepted_endpoints,0
tse_cluster_row,exceptions,1
tse_cluster_row,hold_slack_ns,0.006566
tse_cluster_row,logic_power_mw,3.32393
tse_cluster_row,period_ns,1
tse_cluster_row,power_mw,14.0159
tse_cluster_row,setup_slack_ns,0.012016
tse_cluster_row,synth_cells,12080
tse_cluster_row,timed_endpoints,19782
tse_cluster_row,wire_length_um,93143.6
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
tse_hub_1ghz,bench_ack_to_completion_cycles,9
tse_hub_1ghz,bench_batch_cycles,17
tse_hub_1ghz,bench_single_cluster_batch_cycles,17
tse_hub_1ghz,cell_area_um2,3577.95
tse_hub_1ghz,core_area_um2,7889.53
tse_hub_1ghz,die_area_um2,8398.08
tse_hub_1ghz,excepted_endpoints,0
tse_hub_1ghz,exceptions,2
tse_hub_1ghz,hold_slack_ns,0.00394
tse_hub_1ghz,period_ns,1
tse_hub_1ghz,power_mw,26.2155
tse_hub_1ghz,setup_slack_ns,0.049976
tse_hub_1ghz,synth_cells,18840
tse_hub_1ghz,timed_endpoints,21738
tse_hub_1ghz,wire_length_um,191474
tse_hub_1ghz_lp,bench_ack_to_completion_cycles,9
tse_hub_1ghz_lp,bench_batch_cycles,17
tse_hub_1ghz_lp,bench_single_cluster_batch_cycles,17
tse_hub_1ghz_lp,cell_area_um2,3566.21
tse_hub_1ghz_lp,core_area_um2,7889.53
tse_hub_1ghz_lp,die_area_um2,8398.08
tse_hub_1ghz_lp,excepted_endpoints,0
tse_hub_1ghz_lp,exceptions,2
tse_hub_1ghz_lp,hold_slack_ns,0.005083
tse_hub_1ghz_lp,logic_power_mw,4.68803
tse_hub_1ghz_lp,period_ns,1
tse_hub_1ghz_lp,power_mw,18.4174
tse_hub_1ghz_lp,setup_slack_ns,0.075526
tse_hub_1ghz_lp,synth_cells,18943
tse_hub_1ghz_lp,timed_endpoints,21760
tse_hub_1ghz_lp,wire_length_um,191522
tse_hub_1ghz_spare,bench_ack_to_completion_cycles,9
tse_hub_1ghz_spare,bench_batch_cycles,17
tse_hub_1ghz_spare,bench_single_cluster_batch_cycles,17
tse_hub_1ghz_spare,cell_area_um2,3546.03
tse_hub_1ghz_spare,core_area_um2,7889.53
tse_hub_1ghz_spare,die_area_um2,8398.08
tse_hub_1ghz_spare,excepted_endpoints,0
tse_hub_1ghz_spare,exceptions,2
tse_hub_1ghz_spare,hold_slack_ns,0.005459
tse_hub_1ghz_spare,period_ns,1
tse_hub_1ghz_spare,power_mw,26.1606
tse_hub_1ghz_spare,setup_slack_ns,0.083231
tse_hub_1ghz_spare,synth_cells,18840
tse_hub_1ghz_spare,timed_endpoints,21738
tse_hub_1ghz_spare,wire_length_um,191799
tse_hub_bank_wait,bench_ack_to_completion_cycles,9
tse_hub_bank_wait,bench_batch_cycles,17
tse_hub_bank_wait,bench_single_cluster_batch_cycles,17
tse_hub_bank_wait,cell_area_um2,3446.48
tse_hub_bank_wait,core_area_um2,7889.53
tse_hub_bank_wait,die_area_um2,8398.08
tse_hub_bank_wait,excepted_endpoints,0
tse_hub_bank_wait,exceptions,1
tse_hub_bank_wait,hold_slack_ns,0.004524
tse_hub_bank_wait,period_ns,1.176
tse_hub_bank_wait,power_mw,22.2115
tse_hub_bank_wait,setup_slack_ns,0.120222
tse_hub_bank_wait,synth_cells,18807
tse_hub_bank_wait,timed_endpoints,26642
tse_hub_bank_wait,wire_length_um,189703
tse_hub_flit_mask,bench_ack_to_completion_cycles,9
tse_hub_flit_mask,bench_batch_cycles,17
tse_hub_flit_mask,bench_single_cluster_batch_cycles,17
tse_hub_flit_mask,cell_area_um2,3468.1
tse_hub_flit_mask,core_area_um2,7889.53
tse_hub_flit_mask,die_area_um2,8398.08
tse_hub_flit_mask,excepted_endpoints,0
tse_hub_flit_mask,exceptions,1
tse_hub_flit_mask,hold_slack_ns,0.005816
tse_hub_flit_mask,period_ns,1.176
tse_hub_flit_mask,power_mw,22.2534
tse_hub_flit_mask,setup_slack_ns,0.052246
tse_hub_flit_mask,synth_cells,18772
tse_hub_flit_mask,timed_endpoints,26637
tse_hub_flit_mask,wire_length_um,196085
tse_hub_row,bench_ack_to_completion_cycles,9
tse_hub_row,bench_batch_cycles,17
tse_hub_row,bench_single_cluster_batch_cycles,17
tse_hub_row,cell_area_um2,3590.65
tse_hub_row,core_area_um2,7889.53
tse_hub_row,die_area_um2,8398.08
tse_hub_row,excepted_endpoints,0
tse_hub_row,exceptions,2
tse_hub_row,hold_slack_ns,0.006241
tse_hub_row,logic_power_mw,4.57088
tse_hub_row,period_ns,1
tse_hub_row,power_mw,18.2995
tse_hub_row,setup_slack_ns,0.07945
tse_hub_row,synth_cells,18943
tse_hub_row,timed_endpoints,21760
tse_hub_row,wire_length_um,200010
tse_hub_row_bank_wait,bench_ack_to_completion_cycles,9
tse_hub_row_bank_wait,bench_batch_cycles,17
tse_hub_row_bank_wait,bench_single_cluster_batch_cycles,17
tse_hub_row_bank_wait,cell_area_um2,3586.32
tse_hub_row_bank_wait,core_area_um2,7889.53
tse_hub_row_bank_wait,die_area_um2,8398.08
tse_hub_row_bank_wait,excepted_endpoints,0
tse_hub_row_bank_wait,exceptions,1
tse_hub_row_bank_wait,hold_slack_ns,0.007728
tse_hub_row_bank_wait,logic_power_mw,4.55118
tse_hub_row_bank_wait,period_ns,1
tse_hub_row_bank_wait,power_mw,18.2806
tse_hub_row_bank_wait,setup_slack_ns,0.079226
tse_hub_row_bank_wait,synth_cells,18922
tse_hub_row_bank_wait,timed_endpoints,26675
tse_hub_row_bank_wait,wire_length_um,199830
tse_hub_row_flit_mask,bench_ack_to_completion_cycles,9
tse_hub_row_flit_mask,bench_batch_cycles,17
tse_hub_row_flit_mask,bench_single_cluster_batch_cycles,17
tse_hub_row_flit_mask,cell_area_um2,3598.8
tse_hub_row_flit_mask,core_area_um2,7889.53
tse_hub_row_flit_mask,die_area_um2,8398.08
tse_hub_row_flit_mask,excepted_endpoints,0
tse_hub_row_flit_mask,exceptions,1
tse_hub_row_flit_mask,hold_slack_ns,0.006571
tse_hub_row_flit_mask,logic_power_mw,4.6193
tse_hub_row_flit_mask,period_ns,1
tse_hub_row_flit_mask,power_mw,18.3488
tse_hub_row_flit_mask,setup_slack_ns,0.062988
tse_hub_row_flit_mask,synth_cells,18798
tse_hub_row_flit_mask,timed_endpoints,26670
tse_hub_row_flit_mask,wire_length_um,202335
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
tse_top_1ghz,bench_ack_to_completion_cycles,9
tse_top_1ghz,bench_batch_cycles,17
tse_top_1ghz,bench_single_cluster_batch_cycles,17
tse_top_1ghz,cell_area_um2,1393.69
tse_top_1ghz,core_area_um2,40912.6
tse_top_1ghz,die_area_um2,41803.8
tse_top_1ghz,excepted_endpoints,1764
tse_top_1ghz,exceptions,10
tse_top_1ghz,hold_slack_ns,0.007495
tse_top_1ghz,max_delays_ns,2.176
tse_top_1ghz,period_ns,1
tse_top_1ghz,power_mw,129.702
tse_top_1ghz,setup_slack_ns,0.038295
tse_top_1ghz,synth_cells,5749
tse_top_1ghz,timed_endpoints,13820
tse_top_1ghz,wire_length_um,70792.6
tse_top_1ghz_lp,bench_ack_to_completion_cycles,9
tse_top_1ghz_lp,bench_batch_cycles,17
tse_top_1ghz_lp,bench_single_cluster_batch_cycles,17
tse_top_1ghz_lp,cell_area_um2,1389.33
tse_top_1ghz_lp,core_area_um2,40912.6
tse_top_1ghz_lp,die_area_um2,41803.8
tse_top_1ghz_lp,excepted_endpoints,1764
tse_top_1ghz_lp,exceptions,10
tse_top_1ghz_lp,hold_slack_ns,0.006048
tse_top_1ghz_lp,logic_power_mw,2.27635
tse_top_1ghz_lp,max_delays_ns,2.176
tse_top_1ghz_lp,period_ns,1
tse_top_1ghz_lp,power_mw,76.7314
tse_top_1ghz_lp,setup_slack_ns,0.03127
tse_top_1ghz_lp,synth_cells,5746
tse_top_1ghz_lp,timed_endpoints,13844
tse_top_1ghz_lp,wire_length_um,69601.5
tse_top_1ghz_quiet,bench_ack_to_completion_cycles,9
tse_top_1ghz_quiet,bench_batch_cycles,17
tse_top_1ghz_quiet,bench_single_cluster_batch_cycles,17
tse_top_1ghz_quiet,cell_area_um2,1377.45
tse_top_1ghz_quiet,core_area_um2,40912.6
tse_top_1ghz_quiet,die_area_um2,41803.8
tse_top_1ghz_quiet,excepted_endpoints,1764
tse_top_1ghz_quiet,exceptions,10
tse_top_1ghz_quiet,hold_slack_ns,0.004652
tse_top_1ghz_quiet,max_delays_ns,2.176
tse_top_1ghz_quiet,period_ns,1
tse_top_1ghz_quiet,power_mw,129.461
tse_top_1ghz_quiet,setup_slack_ns,0.044741
tse_top_1ghz_quiet,synth_cells,5742
tse_top_1ghz_quiet,timed_endpoints,13820
tse_top_1ghz_quiet,wire_length_um,70659.2
tse_top_1ghz_spare,bench_ack_to_completion_cycles,9
tse_top_1ghz_spare,bench_batch_cycles,17
tse_top_1ghz_spare,bench_single_cluster_batch_cycles,17
tse_top_1ghz_spare,cell_area_um2,1377.45
tse_top_1ghz_spare,core_area_um2,40912.6
tse_top_1ghz_spare,die_area_um2,41803.8
tse_top_1ghz_spare,excepted_endpoints,1764
tse_top_1ghz_spare,exceptions,10
tse_top_1ghz_spare,hold_slack_ns,0.004652
tse_top_1ghz_spare,max_delays_ns,2.176
tse_top_1ghz_spare,period_ns,1
tse_top_1ghz_spare,power_mw,129.461
tse_top_1ghz_spare,setup_slack_ns,0.044741
tse_top_1ghz_spare,synth_cells,5749
tse_top_1ghz_spare,timed_endpoints,13820
tse_top_1ghz_spare,wire_length_um,70559.2
tse_top_bank_wait,bench_ack_to_completion_cycles,9
tse_top_bank_wait,bench_batch_cycles,17
tse_top_bank_wait,bench_single_cluster_batch_cycles,17
tse_top_bank_wait,cell_area_um2,1342.93
tse_top_bank_wait,core_area_um2,40912.6
tse_top_bank_wait,die_area_um2,41803.8
tse_top_bank_wait,excepted_endpoints,3183
tse_top_bank_wait,exceptions,10
tse_top_bank_wait,hold_slack_ns,0.008004
tse_top_bank_wait,max_delays_ns,12.176
tse_top_bank_wait,period_ns,1.176
tse_top_bank_wait,power_mw,110.16
tse_top_bank_wait,setup_slack_ns,0.060374
tse_top_bank_wait,synth_cells,5762
tse_top_bank_wait,timed_endpoints,16015
tse_top_bank_wait,wire_length_um,68949.4
tse_top_flit_mask,bench_ack_to_completion_cycles,9
tse_top_flit_mask,bench_batch_cycles,17
tse_top_flit_mask,bench_single_cluster_batch_cycles,17
tse_top_flit_mask,cell_area_um2,1342.93
tse_top_flit_mask,core_area_um2,40912.6
tse_top_flit_mask,die_area_um2,41803.8
tse_top_flit_mask,excepted_endpoints,3183
tse_top_flit_mask,exceptions,10
tse_top_flit_mask,hold_slack_ns,0.008004
tse_top_flit_mask,max_delays_ns,12.176
tse_top_flit_mask,period_ns,1.176
tse_top_flit_mask,power_mw,110.202
tse_top_flit_mask,setup_slack_ns,0.060374
tse_top_flit_mask,synth_cells,5762
tse_top_flit_mask,timed_endpoints,16015
tse_top_flit_mask,wire_length_um,68949.4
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
tse_top_row,bench_ack_to_completion_cycles,9
tse_top_row,bench_batch_cycles,17
tse_top_row,bench_single_cluster_batch_cycles,17
tse_top_row,cell_area_um2,1370.01
tse_top_row,core_area_um2,42830.2
tse_top_row,die_area_um2,43784.3
tse_top_row,excepted_endpoints,1764
tse_top_row,exceptions,10
tse_top_row,hold_slack_ns,0.008955
tse_top_row,logic_power_mw,2.30953
tse_top_row,max_delays_ns,2.176
tse_top_row,period_ns,1
tse_top_row,power_mw,76.6725
tse_top_row,setup_slack_ns,0.027446
tse_top_row,synth_cells,5746
tse_top_row,timed_endpoints,13844
tse_top_row,wire_length_um,77240.4
tse_top_row_bank_wait,bench_ack_to_completion_cycles,9
tse_top_row_bank_wait,bench_batch_cycles,17
tse_top_row_bank_wait,bench_single_cluster_batch_cycles,17
tse_top_row_bank_wait,cell_area_um2,1370.01
tse_top_row_bank_wait,core_area_um2,42830.2
tse_top_row_bank_wait,die_area_um2,43784.3
tse_top_row_bank_wait,excepted_endpoints,3183
tse_top_row_bank_wait,exceptions,10
tse_top_row_bank_wait,hold_slack_ns,0.008955
tse_top_row_bank_wait,logic_power_mw,2.30957
tse_top_row_bank_wait,max_delays_ns,12.176
tse_top_row_bank_wait,period_ns,1
tse_top_row_bank_wait,power_mw,76.6536
tse_top_row_bank_wait,setup_slack_ns,0.027446
tse_top_row_bank_wait,synth_cells,5746
tse_top_row_bank_wait,timed_endpoints,16051
tse_top_row_bank_wait,wire_length_um,77240.4
tse_top_row_flit_mask,bench_ack_to_completion_cycles,9
tse_top_row_flit_mask,bench_batch_cycles,17
tse_top_row_flit_mask,bench_single_cluster_batch_cycles,17
tse_top_row_flit_mask,cell_area_um2,1370.01
tse_top_row_flit_mask,core_area_um2,42830.2
tse_top_row_flit_mask,die_area_um2,43784.3
tse_top_row_flit_mask,excepted_endpoints,3183
tse_top_row_flit_mask,exceptions,10
tse_top_row_flit_mask,hold_slack_ns,0.002365
tse_top_row_flit_mask,logic_power_mw,2.30976
tse_top_row_flit_mask,max_delays_ns,12.176
tse_top_row_flit_mask,period_ns,1
tse_top_row_flit_mask,power_mw,76.722
tse_top_row_flit_mask,setup_slack_ns,0.027446
tse_top_row_flit_mask,synth_cells,5746
tse_top_row_flit_mask,timed_endpoints,16051
tse_top_row_flit_mask,wire_length_um,77240.4
