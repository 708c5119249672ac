# Trial: a looser skew bound on the hub's tree

# Clock tree
set clock_max_skew 70
