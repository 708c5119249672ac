# Netlist of a saved layout

# Environment: LAYOUT_DB (a saved layout) and NETLIST (the Verilog to write)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
puts "write_netlist: $::env(NETLIST) from $::env(LAYOUT_DB)"
