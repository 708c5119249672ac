include = "signoff/tse_top_row.limits.toml"
name = "tse_top_row_bank_wait"
design = "designs/tse_top_row_bank_wait.json"

[files]
synth = "build/tse_top_row/synth.v"
def = "build/tse_top_row_bank_wait/final.def"
gds = "build/tse_top_row_bank_wait/final.gds"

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

# Partitions, hardened at their own level; views are written from their layouts
[[macro]]
name = "tse_cluster"
lef = "build/tse_cluster_row/route_views/tse_cluster.lef"
gds = "build/tse_cluster_row/final.gds"
lib = { slow = "build/tse_cluster_row/route_views/tse_cluster_SS.lib", typical = "build/tse_cluster_row/route_views/tse_cluster_TT.lib", fast = "build/tse_cluster_row/route_views/tse_cluster_FF.lib" }

[[macro]]
name = "tse_hub"
lef = "build/tse_hub_row_bank_wait/route_views/tse_hub.lef"
gds = "build/tse_hub_row_bank_wait/final.gds"
lib = { slow = "build/tse_hub_row_bank_wait/route_views/tse_hub_SS.lib", typical = "build/tse_hub_row_bank_wait/route_views/tse_hub_TT.lib", fast = "build/tse_hub_row_bank_wait/route_views/tse_hub_FF.lib" }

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
