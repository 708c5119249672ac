# Trial: workload-priced placement and larger sink clusters

# Clock tree
set_cts_config -sink_clustering_size 30
