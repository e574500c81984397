{
  "top": "estoril_rrt",
  "files": [
    "rtl/rrt_pkg.sv",
    "rtl/rrt_clock_gate.sv",
    "rtl/rrt_sync.sv",
    "rtl/rrt_reset_sync.sv",
    "rtl/rrt_sram_256x128.sv",
    "rtl/rrt_regfile_128x64.sv",
    "rtl/rrt_input_buffer.sv",
    "rtl/rrt_ingest.sv",
    "rtl/rrt_context.sv",
    "rtl/rrt_slot_lane.sv",
    "rtl/rrt_sequencer.sv",
    "rtl/rrt_select.sv",
    "rtl/rrt_dup_cache.sv",
    "rtl/rrt_out_queue.sv",
    "rtl/rrt_pass_through.sv",
    "rtl/rrt_ring_node.sv",
    "rtl/rrt_regs.sv",
    "rtl/estoril_rrt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "estoril_rrt_tb",
    "files": [
      "tb/rrt_activity_pkg.sv",
      "tb/rrt_ref_model.sv",
      "tb/rrt_traffic.sv",
      "tb/estoril_rrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=retry",
      "+test=hazard",
      "+test=backpressure",
      "+test=wrap",
      "+test=ring",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rrt_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}