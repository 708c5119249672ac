# Duiker-TSE hub partition, row-slot derivative of the low-power revision: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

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

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# Power at the sustained workload
mode = "func"
workload = "+test=workload +period_ns=1.0"
# 4 mW at 850 MHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 4.71

# Logic power, 10% below the spare base's 5.707 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 5.136

# Power, the spare base's 26.161 mW less 90% of the SRAM clocks' idle edges (6.725 mW) and the logic cut
[[goal]]
figure = "power_mw"
max = 19.53
