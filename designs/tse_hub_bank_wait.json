{
  "top": "tse_hub",
  "files": [
    "build/bank_wait/src/rtl/tse_pkg.sv",
    "build/bank_wait/src/rtl/tse_sram_128x64.sv",
    "build/bank_wait/src/rtl/tse_clock_gate.sv",
    "build/bank_wait/src/rtl/tse_hub.sv",
    "build/bank_wait/src/rtl/tse_hub_mcast.sv",
    "build/bank_wait/src/rtl/tse_hub_output.sv",
    "build/bank_wait/src/rtl/tse_hub_retire.sv",
    "build/bank_wait/src/rtl/tse_hub_upload.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tse_tb",
    "files": [
      "build/bank_wait/src/rtl/tse_apb_regs.sv",
      "build/bank_wait/src/rtl/tse_cluster.sv",
      "build/bank_wait/src/rtl/tse_cluster_acks.sv",
      "build/bank_wait/src/rtl/tse_cluster_egress.sv",
      "build/bank_wait/src/rtl/tse_cluster_ingress.sv",
      "build/bank_wait/src/rtl/tse_cluster_merge.sv",
      "build/bank_wait/src/rtl/tse_cluster_queue.sv",
      "build/bank_wait/src/rtl/tse_reset_sync.sv",
      "build/bank_wait/src/rtl/tse_station.sv",
      "build/bank_wait/src/rtl/tse_sync.sv",
      "build/bank_wait/src/rtl/tse_top.sv",
      "build/bank_wait/src/rtl/tse_top_config.sv",
      "build/bank_wait/src/rtl/tse_top_counters.sv",
      "build/bank_wait/src/tb/tse_ref_pkg.sv",
      "build/bank_wait/src/tb/tse_mesh_agent.sv",
      "build/bank_wait/src/tb/tse_tb.sv"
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
    ],
    "instance": "dut.u_hub"
  },
  "spec": "doc/specification.rst",
  "model": "build/bank_wait/src/tb/tse_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_hub/setup.tcl",
    "sdc": [
      "constraints/tse_hub.sdc"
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
