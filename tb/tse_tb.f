rtl/tse_pkg.sv
rtl/tse_apb_regs.sv
rtl/tse_clock_gate.sv
rtl/tse_cluster.sv
rtl/tse_cluster_acks.sv
rtl/tse_cluster_egress.sv
rtl/tse_cluster_ingress.sv
rtl/tse_cluster_merge.sv
rtl/tse_cluster_queue.sv
rtl/tse_hub.sv
rtl/tse_hub_mcast.sv
rtl/tse_hub_output.sv
rtl/tse_hub_retire.sv
rtl/tse_hub_upload.sv
rtl/tse_reset_sync.sv
rtl/tse_sram_128x64.sv
rtl/tse_station.sv
rtl/tse_sync.sv
rtl/tse_top.sv
rtl/tse_top_config.sv
rtl/tse_top_counters.sv
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/tse_ref_pkg.sv
tb/tse_mesh_agent.sv
tb/tse_tb.sv
