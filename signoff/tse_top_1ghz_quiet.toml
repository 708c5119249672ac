include = "signoff/tse_top_1ghz.limits.toml"
name = "tse_top_1ghz_quiet"
design = "designs/tse_top_1ghz_quiet.json"

[files]
synth = "build/quiet_reset/synth/synth.v"
def = "build/quiet_reset/final.def"
gds = "build/quiet_reset/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_top.sdc"]
vars = { TSE_MODE = "func", TSE_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/tse_top.sdc"]
vars = { TSE_MODE = "shift", TSE_GRADE = "1ghz" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# Partitions of the spare base, hardened at their own level; views are written from their layouts
[[macro]]
name = "tse_cluster"
lef = "build/tse_cluster_1ghz_spare/route_views/tse_cluster.lef"
gds = "build/tse_cluster_1ghz_spare/final.gds"
lib = { slow = "build/tse_cluster_1ghz_spare/route_views/tse_cluster_SS.lib", typical = "build/tse_cluster_1ghz_spare/route_views/tse_cluster_TT.lib", fast = "build/tse_cluster_1ghz_spare/route_views/tse_cluster_FF.lib" }

[[macro]]
name = "tse_hub"
lef = "build/tse_hub_1ghz_spare/route_views/tse_hub.lef"
gds = "build/tse_hub_1ghz_spare/final.gds"
lib = { slow = "build/tse_hub_1ghz_spare/route_views/tse_hub_SS.lib", typical = "build/tse_hub_1ghz_spare/route_views/tse_hub_TT.lib", fast = "build/tse_hub_1ghz_spare/route_views/tse_hub_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

# Update handshake between the APB registers and the clk-domain shadow
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q*"]
reason = "the update request is a toggle of the pclk half, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_seen_q*"]
reason = "the acknowledgement is a toggle of the clk half, taken into pclk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.quiet_cycles_q*", "u_apb.domain_mask_q*", "u_apb.mask_hold_q*"]
reason = "the configuration words and MASK_HOLD stay still while an update is in flight (writes are held until its acknowledgement), and clk reads them only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_q*"]
reason = "the counter snapshot stays still until the next request, and pclk loads it only when the synchronized acknowledgement arrives"

# Shift mode keeps the functional budgets of the mesh and APB ports
[[timing.port]]
name = "ingress*_ready"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ack*_ready"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "egress*_ready"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ack*"
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "egress*"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports: 20% of their clock's period outside, so that the partitions keep
# their own 60% outside budget at their pins
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# The ECO rewires spare cells of the spare base in metal only: every cell
# and its place, the clock tree, M1 and everything from V4 up stay as they
# were, and only the nets whose pins change are routed again, on M2 to M4.
# The stage lists those in build/quiet_reset/touched.nets, and each is named
# under except, since their new VIA12 cuts count under M1. The ECO's make
# rule fails if the list and the goal below no longer match the stage's.
[frozen]
start = "build/tse_top_1ghz_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["_04639_", "net4099", "net4111", "net4116", "net4428", "quiet_reset_low_1", "quiet_reset_low_3", "quiet_reset_low_4", "quiet_reset_low_6", "quiet_reset_next_1", "quiet_reset_next_3", "quiet_reset_next_4", "quiet_reset_next_6", "spare_g0_tie_lo", "spare_g1_tie_lo", "spare_g2_tie_lo"]
reason = "The rerouted nets reach the M1 pins of their cells through VIA12 cuts, which the layer comparison counts under M1. Their wires lie on M2 to M4 only, and the mask list of the ECO's GDS judges M1 itself."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Per rewired register three nets (old D, inverted D, new D), one reset
# leaf and the tie nets of the three spare groups used: 4 x 3 + 1 + 3
[[goal]]
figure = "nets_rerouted"
min = 16
max = 16
