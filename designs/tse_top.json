{
  "top": "tse_top",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_apb_regs.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_cluster.sv",
    "rtl/tse_cluster_acks.sv",
    "rtl/tse_cluster_egress.sv",
    "rtl/tse_cluster_ingress.sv",
    "rtl/tse_cluster_merge.sv",
    "rtl/tse_cluster_queue.sv",
    "rtl/tse_hub.sv",
    "rtl/tse_hub_mcast.sv",
    "rtl/tse_hub_output.sv",
    "rtl/tse_hub_retire.sv",
    "rtl/tse_hub_upload.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_sram_128x64.sv",
    "rtl/tse_station.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_top.sv",
    "rtl/tse_top_config.sv",
    "rtl/tse_top_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_tb",
    "files": [
      "tb/tse_ref_pkg.sv",
      "tb/tse_mesh_agent.sv",
      "tb/tse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_cluster",
      "+test=random +seed=1",
      "+test=duplicates",
      "+test=full_queue",
      "+test=errors",
      "+test=egress_stall",
      "+test=config",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tse_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "tse_cluster",
    "tse_hub"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_top/setup.tcl",
    "sdc": [
      "constraints/tse_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
