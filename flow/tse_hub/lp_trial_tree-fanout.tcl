# Trial: larger sink clusters under the tree's leaf buffers

# Clock tree
set_cts_config -sink_clustering_size 30
