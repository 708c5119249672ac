# Slowest delay cell as the tap buffer of cluster 1
s/^( *)BUFx[0-9a-z]+_ASAP7_75t_[RLS]+ htree_tap_cluster1 /\1HB4xp67_ASAP7_75t_R htree_tap_cluster1 /
