# Trial: hub tree skew limit 40 ps

# Clock tree
set clock_max_skew 40
