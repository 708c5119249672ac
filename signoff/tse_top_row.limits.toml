# Duiker-TSE top level, row-slot derivative of the low-power revision: the specification's limits
kind = "block"
kit = "asap7"
cells = 12000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# The mesh stop's budgets are times, and stay those of the 850 MHz grade

# Ready lines take the mesh stop's budget for their direction
[[timing.port]]
name = "ingress*_ready"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ack*_ready"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "egress*_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

# Mesh links
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ack*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "egress*"
modes = ["func"]
output_ns = [0.0, 0.59]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# Power at the sustained workload
mode = "func"
workload = "+test=workload +period_ns=1.0"

[[goal]]
figure = "bench_batch_cycles"
max = 17.0

[[goal]]
figure = "bench_ack_to_completion_cycles"
max = 11.0

# Outline of the row slot: 295.920 x 147.960 um, aspect 2.000
[[goal]]
figure = "die_width_um"
min = 295.90
max = 295.94

[[goal]]
figure = "die_height_um"
min = 147.94
max = 147.98

[[goal]]
figure = "die_area_um2"
min = 43760.0
max = 43810.0

# Logic power, the top's own cells, 10% below the spare base's 3.215 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 2.893

# Power, the die: four clusters and the hub at their ceilings, and the top's own cells at theirs
[[goal]]
figure = "power_mw"
max = 85.54
