# Trial: hub tree skew limit 30 ps

# Clock tree
set clock_max_skew 30
