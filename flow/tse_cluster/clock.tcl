# Cluster clock tree

error "the cluster's clock tree script is not written yet"
