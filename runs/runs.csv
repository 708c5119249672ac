run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial_synthesis/tse_cluster/bif16,synthesis,-0.097,-2.114,,,,2399.7
trial_synthesis/tse_hub/bif16,synthesis,0.071,0.000,,,,2537.7
trial_synthesis/tse_top/bif16,synthesis,-0.022,-0.052,,,,894.8
trial_synthesis/tse_cluster/bif24,synthesis,-0.104,-9.940,,,,2483.7
trial_synthesis/tse_hub/bif24,synthesis,-0.020,-0.038,,,,3281.8
route/tse_cluster/balanced_tree,cts,0.000,0.000,-0.0507,,,2392.8
route/tse_cluster,cts,0.000,0.000,0.0060,,,2413.0
route/tse_cluster,global_route,0.000,0.000,0.0056,0,,2413.0
route/tse_cluster,route,0.000,0.000,0.0065,0,0,2430.7
route/tse_cluster,signoff,0.000,0.000,0.0052,0,0,2436.3
route/tse_hub/balanced_tree,cts,0.000,0.000,-0.0702,,,3424.4
route/tse_hub/sram_middle,global_route,,,,4350,,3425.1
route/tse_hub,cts,0.000,0.000,0.0060,,,3477.3
route/tse_hub,global_route,-0.042,-0.632,-0.0034,0,,3477.3
route/tse_hub,route,0.000,0.000,0.0071,0,0,3521.0
place_first/tse_cluster,place,0.000,0.000,,,,
place_first/tse_hub,place,0.000,0.000,,,,
place_first/tse_top,place,0.000,0.000,,,,
route/tse_cluster,place,0.000,0.000,,,,2270.7
route/tse_hub,place,0.000,0.000,,,,3267.0
route/tse_top/west_branch,route,0.000,0.000,-0.0033,0,0,1343.9
route/tse_top/no_port_buffers,cts,0.000,0.000,-0.0157,,,
route/tse_top,cts,0.000,0.000,0.0074,,,1439.2
route/tse_top,global_route,0.000,0.000,0.0027,0,,1439.2
route/tse_top,route,0.000,0.000,0.0066,0,0,1471.9
route/tse_top,signoff,0.000,0.000,0.0081,0,0,1472.1
signoff_pass/tse_cluster,signoff,0.000,0.000,0.0052,0,0,2436.3
signoff_pass/tse_hub,signoff,0.000,0.000,0.0061,0,0,3526.6
signoff/tse_top,signoff,0.000,0.000,0.0081,0,0,1472.1
routed_outline/tse_cluster,place,0.000,0.000,,,,2280.5
routed_outline/tse_cluster,cts,0.000,0.000,0.0060,,,2396.2
routed_outline/tse_cluster,global_route,0.000,0.000,0.0021,0,,2396.2
routed_outline/tse_cluster,route,0.000,0.000,0.0068,0,0,2419.2
routed_outline/tse_hub,place,0.000,0.000,,,,3260.5
routed_outline/tse_hub,cts,0.000,0.000,0.0060,,,3469.8
routed_outline/tse_hub,global_route,-0.0078,-0.0250,-0.0059,0,,3469.8
routed_outline/tse_hub,route,0.000,0.000,0.0049,0,0,3548.5
routed_outline/tse_top,place,0.000,0.000,,,,1304.5
routed_outline/tse_top,cts,0.000,0.000,0.0065,,,1482.4
routed_outline/tse_top,global_route,-0.0209,-0.0393,0.0032,0,,1482.4
routed_outline/tse_top,route,0.000,0.000,0.0076,0,0,1501.9
signoff_routed_outline/tse_cluster,signoff,0.000,0.000,0.0078,0,0,2424.8
signoff_routed_outline/tse_hub,signoff,0.000,0.000,0.0065,0,0,3554.1
signoff_routed_outline/tse_top/gatesim_fail,signoff,0.000,0.000,0.0088,0,0,1502.1
signoff_frozen/tse_cluster,signoff,0.000,0.000,0.0078,0,0,2424.8
signoff_frozen/tse_hub,signoff,0.000,0.000,0.0065,0,0,3554.1
signoff_frozen/tse_top,signoff,0.000,0.000,0.0088,0,0,1502.1
signoff_final/tse_cluster,signoff,0.000,0.000,0.0078,0,0,2424.8
signoff_final/tse_hub,signoff,0.000,0.000,0.0065,0,0,3554.1
signoff_final/tse_top,signoff,0.000,0.000,0.0088,0,0,1502.1
release_1.0/tse_cluster,signoff,0.000,0.000,0.0011,0,0,2433.6
release_1.0/tse_hub,signoff,0.000,0.000,0.0030,0,0,3455.3
release_1.0/tse_top,signoff,0.000,0.000,0.0080,0,0,1342.0
grade_1ghz_first/tse_cluster,synthesis,-0.1437,-13.0956,,,,2493.3
grade_1ghz_first/tse_hub,synthesis,0.0369,0.000,,,,3301.3
grade_1ghz_first/tse_top,synthesis,-0.0192,-0.0192,,,,894.8
grade_1ghz_first/tse_cluster,route,0.0119,0.000,0.0066,0,,
grade_1ghz_first/tse_hub,route,0.0443,0.000,0.0097,0,,3602.6
grade_1ghz_first/tse_top,route,0.0416,0.000,0.0080,0,,
grade_1ghz_first/tse_cluster,signoff,0.0356,0.000,-0.0007,0,0,
grade_1ghz_vt/tse_cluster,route,0.0317,0.000,0.0043,0,,2447.2
grade_1ghz_vt/tse_hub,route,0.0294,0.000,0.0070,0,,3558.3
grade_1ghz_vt/tse_top,route,0.0525,0.000,0.0046,0,,1370.0
grade_1ghz_vt/tse_hub,signoff_slack,0.0637,0.000,0.0037,,,
grade_1ghz_port_hold/tse_cluster,signoff_slack,0.0197,0.000,0.0068,,,2447.0
grade_1ghz_port_hold/tse_hub_6ps,signoff_slack,0.0519,0.000,0.0066,,,3600.8
grade_1ghz/tse_cluster,signoff,0.0197,0.000,0.0068,0,0,2452.6
grade_1ghz/tse_hub,signoff,0.0500,0.000,0.0039,0,0,3577.9
grade_1ghz/tse_top,signoff,0.0383,0.000,0.0075,0,0,1393.7
grade_1ghz/flat,flat_timing,0.0330,0.000,0.0049,,,
spare_first/tse_cluster,route,0.0224,0.000,,0,,
spare_first/tse_hub,route,0.0373,0.000,,0,,
spare_free_sites/tse_cluster,route,0.0224,0.000,,0,,
spare_free_sites/tse_hub,route,0.0373,0.000,,0,,
spare_flop_clock_tied/tse_cluster,route,0.0221,0.000,,0,,
spare_flop_clock_tied/tse_hub,route,0.0378,0.000,,0,,
spare_flop_clock_tied/tse_top,route,-0.2945,-0.2945,,0,,
spare_scan_en_setup_out/tse_hub,route,0.0700,0.000,0.0060,0,,3541.4
spare_scan_en_setup_out/tse_top,route,0.0421,0.000,0.0059,0,,
spare_scan_en_setup_out/tse_cluster,signoff,0.0253,0.000,0.0075,0,0,2451.0
spare_port_nets_held/tse_cluster,route,0.0259,0.000,,0,,
spare_port_nets_held/tse_hub,route,0.0737,0.000,,0,,
spare_port_nets_held/tse_top,route,0.0444,0.000,0.0072,0,,
spare_record/tse_cluster,signoff,0.0284,0.000,0.0063,0,0,2451.2
spare_record/tse_hub,signoff,0.0832,0.000,0.0055,0,0,3546.0
spare_record/tse_top,signoff,0.0447,0.000,0.0047,0,0,1377.4
spare_record/flat,flat_timing,0.0371,0.000,0.0055,,,
quiet_reset_record/tse_top,signoff,0.0447,0.000,0.0047,0,0,1377.4
quiet_reset_record/flat,flat_timing,0.0371,0.000,0.0055,,,
release_1.3/tse_cluster_1ghz_spare,signoff,0.0284,0.000,0.0063,0,0,2451.2
release_1.3/tse_hub_1ghz_spare,signoff,0.0832,0.000,0.0055,0,0,3546.0
release_1.3/tse_top_1ghz_spare,signoff,0.0447,0.000,0.0047,0,0,1377.4
release_1.3/tse_top_1ghz_quiet,signoff,0.0447,0.000,0.0047,0,0,1377.4
release_1.3/flat,flat_timing,0.0371,0.000,0.0055,,,
lp_trials/noack/tse_hub,final,0.0662,0.000,0.0044,,,3542.6
lp_trials/nolead/tse_hub,final,0.0647,0.000,0.0070,,,3560.3
lp_trials/place-fanout/tse_cluster,final,0.0206,0.000,0.0081,,,2452.9
lp_trials/place-fanout/tse_top,final,0.0438,0.000,0.0072,,,1447.0
lp_trials/place-power/tse_cluster,final,0.0158,0.000,0.0068,,,2457.6
lp_trials/place-power/tse_hub,final,0.0454,0.000,0.0073,,,3566.9
lp_trials/recover-m10/tse_hub,final,-0.0029,-0.006,0.0068,,,3528.9
lp_trials/recover-m25/tse_hub,final,0.0186,0.000,0.0068,,,3529.3
lp_trials/recover/tse_cluster,final,0.0135,0.000,0.0064,,,2470.4
lp_trials/recover/tse_hub,final,-0.0029,-0.003,0.0059,,,3533.3
lp_trials/ref/tse_cluster,final,0.0135,0.000,0.0064,,,2470.4
lp_trials/ref/tse_hub,final,0.0799,0.000,0.0066,,,3559.5
lp_trials/skew30/tse_hub,final,0.0676,0.000,0.0073,,,3601.6
lp_trials/skew40/tse_hub,final,0.0676,0.000,0.0073,,,3601.6
lp_trials/sram-gates/tse_cluster,final,0.0209,0.000,0.0038,,,2448.2
lp_trials/sram-gates/tse_hub,final,0.0950,0.000,0.0036,,,3583.5
lp_trials/sram-gates/tse_top,final,0.0457,0.000,0.0085,,,1423.0
lp_trials/tree-fanout/tse_cluster,final,0.0137,0.000,0.0072,,,2457.7
lp_trials/tree-fanout/tse_hub,final,0.0635,0.000,0.0075,,,3584.6
lp_trials/tree-fanout/tse_top,final,0.0392,0.000,0.0062,,,1448.2
lp_trials/tree-lvt/tse_hub,final,0.0879,0.000,0.0052,,,3582.9
lp_trials/tree-skew/tse_hub,final,0.0583,0.000,0.0053,,,3598.5
lp_clock/leaf_feed/tse_cluster_1ghz_lp,final,0.0300,0.000,0.0052,,,2466.1
lp_clock/leaf_feed/tse_hub_1ghz_lp,final,0.0817,0.000,0.0090,,,3603.8
lp_record/tse_cluster_1ghz_lp,signoff,0.0209,0.000,0.0073,0,0,2464.2
lp_record/tse_hub_1ghz_lp,signoff,0.0755,0.000,0.0051,0,0,3566.2
lp_record/tse_top_1ghz_lp,signoff,0.0313,0.000,0.0060,0,0,1389.3
lp_record/flat,flat_timing,0.0173,0.000,0.0068,,,
release_1.4/tse_cluster_1ghz_lp,signoff,0.0209,0.000,0.0073,0,0,2464.2
release_1.4/tse_hub_1ghz_lp,signoff,0.0755,0.000,0.0051,0,0,3566.2
release_1.4/tse_top_1ghz_lp,signoff,0.0313,0.000,0.0060,0,0,1389.3
release_1.4/flat,flat_timing,0.0173,0.000,0.0068,,,
row_floorplan/tse_cluster_row,place,0.0533,0.000,,,,2318.7
row_floorplan/tse_hub_row,place,0.0223,0.000,,,,3302.1
row_floorplan/tse_top_row_trial,place,0.0694,0.000,,,,1357.2
row_closure/tse_cluster_row,route,0.0096,0.000,0.0069,,0,2460.4
row_closure/tse_top_row_1,route,0.0224,0.000,0.0054,,0,1370.7
row_closure/tse_top_row_2,route,0.0310,0.000,0.0070,,0,1365.6
row_closure/tse_hub_row_1,route,0.0729,0.000,0.0071,,0,3577.5
row_closure/tse_hub_row_1,signoff,0.0813,0.000,0.0031,,0,
row_closure/tse_hub_row_2,route,0.0196,0.000,0.0036,,0,3541.5
row_closure/tse_top_row_3,route,0.0376,0.000,0.0045,,0,1404.1
row_closure/tse_hub_row_3,route,0.0599,0.000,0.0046,,0,3584.7
row_closure/tse_top_row_4,route,0.0201,0.000,0.0036,,0,1374.6
row_record/tse_cluster_row,signoff,0.0120,0.000,0.0066,0,0,2466.5
row_record/tse_hub_row,signoff,0.0795,0.000,0.0062,0,0,3590.6
row_closure/tse_top_row_5,route,0.0193,0.000,0.0031,,0,1369.4
row_record/flat,flat_timing,0.0247,0.000,0.0043,,,
row_record/tse_top_row,signoff,0.0274,0.000,0.0090,0,0,1370.0
release_1.5/tse_cluster_row,signoff,0.0120,0.000,0.0066,0,0,2466.5
release_1.5/tse_hub_row,signoff,0.0795,0.000,0.0062,0,0,3590.6
release_1.5/tse_top_row,signoff,0.0274,0.000,0.0090,0,0,1370.0
release_1.5/flat,flat_timing,0.0247,0.000,0.0043,,,
release_1.1.1/tse_cluster,signoff,0.0689,0.000,0.0011,0,0,2433.6
release_1.1.1/tse_hub_flit_mask,signoff,0.0522,0.000,0.0058,0,0,3468.1
release_1.1.1/tse_top_flit_mask,signoff,0.0604,0.000,0.0080,0,0,1342.9
release_1.1.1/flat,flat_timing,0.0314,0.000,0.0058,,,
release_1.5.1/tse_cluster_row,signoff,0.0120,0.000,0.0066,0,0,2466.5
release_1.5.1/tse_hub_row_flit_mask,signoff,0.0630,0.000,0.0066,0,0,3598.8
release_1.5.1/tse_top_row_flit_mask,signoff,0.0274,0.000,0.0024,0,0,1370.0
release_1.5.1/flat,flat_timing,0.0221,0.000,0.0043,,,
release_1.1.2/tse_cluster,signoff,0.0689,0.000,0.0011,0,0,2433.6
release_1.1.2/tse_hub_bank_wait,signoff,0.1202,0.000,0.0045,0,0,3446.5
release_1.1.2/tse_top_bank_wait,signoff,0.0604,0.000,0.0080,0,0,1342.9
release_1.1.2/flat,flat_timing,0.0610,0.000,0.0062,,,
release_1.5.2/tse_cluster_row,signoff,0.0120,0.000,0.0066,0,0,2466.5
release_1.5.2/tse_hub_row_bank_wait,signoff,0.0792,0.000,0.0077,0,0,3586.3
release_1.5.2/tse_top_row_bank_wait,signoff,0.0274,0.000,0.0090,0,0,1370.0
release_1.5.2/flat,flat_timing,0.0265,0.000,0.0043,,,
