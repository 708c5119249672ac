run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial_synthesis/tse_cluster/bif16,synthesis,-0.097,-2.114,,,,2399.7
trial_synthesis/tse_hub/bif16,synthesis,0.071,0.000,,,,2537.7
trial_synthesis/tse_top/bif16,synthesis,-0.022,-0.052,,,,894.8
trial_synthesis/tse_cluster/bif24,synthesis,-0.104,-9.940,,,,2483.7
trial_synthesis/tse_hub/bif24,synthesis,-0.020,-0.038,,,,3281.8
