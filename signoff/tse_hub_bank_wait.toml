include = "signoff/tse_hub.limits.toml"
name = "tse_hub_bank_wait"
design = "designs/tse_hub_bank_wait.json"

[files]
synth = "build/tse_hub_bank_wait/synth.v"
def = "build/tse_hub_bank_wait/final.def"
gds = "build/tse_hub_bank_wait/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_hub.sdc"]
vars = { TSE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tse_hub.sdc"]
vars = { TSE_MODE = "shift" }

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

# Every port: 60% of the period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
