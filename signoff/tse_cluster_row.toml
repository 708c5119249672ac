include = "signoff/tse_cluster_row.limits.toml"
design = "designs/tse_cluster_row.json"

[files]
synth = "build/tse_cluster_row/synth.v"
def = "build/tse_cluster_row/final.def"
gds = "build/tse_cluster_row/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_cluster.sdc"]
vars = { TSE_MODE = "func", TSE_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/tse_cluster.sdc"]
vars = { TSE_MODE = "shift", TSE_GRADE = "1ghz" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is a port of every level, but only the top's reset synchronizers read it"

[[allow]]
what = "unread_input"
names = ["ingress_data[77]", "ingress_data[78]", "ingress_data[79]"]
reason = "the ingress flit's reserved bits are ignored"

# Mesh ports take the top's budget plus 55 ps for the top's port buffer
[[timing.port]]
name = "ingress_ready"
output_ns = [0.0, 0.645]

[[timing.port]]
name = "ack_ready"
output_ns = [0.0, 0.645]

[[timing.port]]
name = "egress_ready"
input_ns = [0.0, 0.555]

[[timing.port]]
name = "ingress_*"
input_ns = [0.0, 0.555]

[[timing.port]]
name = "ack_*"
input_ns = [0.0, 0.525]

[[timing.port]]
name = "egress_*"
output_ns = [0.0, 0.645]

# Hub side, configuration, events, reset and scan: 60% of the period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
