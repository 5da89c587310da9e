{
  "top": "wcc",
  "files": [
    "rtl/wcc_engine_pkg.sv",
    "rtl/wcc_sync.sv",
    "rtl/wcc_reset_sync.sv",
    "rtl/wcc_clock_gate.sv",
    "rtl/wcc_sram_512x64.sv",
    "rtl/wcc_sram_256x32.sv",
    "rtl/wcc_fft_rotate.sv",
    "rtl/wcc_fft_stage.sv",
    "rtl/wcc_fft.sv",
    "rtl/wcc_phase.sv",
    "rtl/wcc_interp.sv",
    "rtl/wcc_spectrum_mul.sv",
    "rtl/wcc_datapath.sv",
    "rtl/wcc_pass_seq.sv",
    "rtl/wcc_xfer_seq.sv",
    "rtl/wcc_engine.sv",
    "rtl/wcc_ahb_bridge.sv",
    "rtl/wcc_regs.sv",
    "rtl/wcc_coeff.sv",
    "rtl/wcc_stream_slice.sv",
    "rtl/wcc_dispatch.sv",
    "rtl/wcc_collect.sv",
    "rtl/wcc_blend_lane.sv",
    "rtl/wcc_blend.sv",
    "rtl/wcc_station.sv",
    "rtl/wcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcc_tb",
    "files": [
      "tb/wcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=idle",
      "+test=stripes",
      "+test=malformed",
      "+test=table",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=first_tile",
      "+test=random +seed=1",
      "+test=random +case=malformed +seed=2",
      "+test=random +case=stripes +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "wcc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/wcc/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "bench_four_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
