{
  "top": "addax_vwp",
  "files": [
    "rtl/addax_clock_mux.sv",
    "rtl/addax_reset_sync.sv",
    "rtl/addax_clock_gate.sv",
    "rtl/addax_sram_256x64.sv",
    "rtl/addax_sram_64x256.sv",
    "rtl/addax_sram_64x28.sv",
    "rtl/addax_mbist.sv",
    "rtl/addax_input.sv",
    "rtl/addax_pending.sv",
    "rtl/addax_descriptors.sv",
    "rtl/addax_reuse.sv",
    "rtl/addax_allocator.sv",
    "rtl/addax_triangles.sv",
    "rtl/addax_wave_out.sv",
    "rtl/addax_return_map.sv",
    "rtl/addax_retire.sv",
    "rtl/addax_vwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
  "bench": {
    "top": "addax_vwp_tb",
    "files": [
      "tb/addax_vwp_model.sv",
      "tb/addax_vwp_ports.sv",
      "tb/addax_vwp_bench.sv",
      "tb/addax_vwp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=reuse",
      "+test=draws",
      "+test=backpressure",
      "+test=completion",
      "+test=errors",
      "+test=reset",
      "+test=latency",
      "+test=short_draws",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/addax_vwp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_indices_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
