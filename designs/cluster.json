{
  "top": "cluster",
  "files": [
    "rtl/pe_pkg.sv",
    "rtl/bf16_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cluster.sv",
    "rtl/fp32_adder.sv",
    "rtl/leading_zero_count.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/pe.sv",
    "rtl/pe_bank_arbiter.sv",
    "rtl/pe_bist.sv",
    "rtl/pe_egress.sv",
    "rtl/pe_ingress.sv",
    "rtl/pe_operand_queue.sv",
    "rtl/pe_ring_slice.sv",
    "rtl/pe_send_engine.sv",
    "rtl/pe_simd.sv",
    "rtl/pe_simd_lane.sv",
    "rtl/pe_sram_bank.sv",
    "rtl/pe_write_buffer.sv",
    "rtl/pe_zero_filter.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_head.sv",
    "rtl/router.sv",
    "rtl/router_input.sv",
    "rtl/router_output.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/cluster_ref.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=resets+short_resets",
      "+test=hazards",
      "+test=credits",
      "+test=multicast",
      "+test=exchange",
      "+test=numerics",
      "+test=sparsity",
      "+test=sparsity +seed=2",
      "+test=ring+snapshot"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cluster_ref.sv",
  "macros": [
    "fakeram_256x64",
    "pe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}