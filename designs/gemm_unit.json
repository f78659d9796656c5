{
  "top": "gemm_unit",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_icg.sv",
    "rtl/gemm_sync.sv",
    "rtl/gemm_rst_sync.sv",
    "rtl/gemm_sram.sv",
    "rtl/gemm_fp8_group.sv",
    "rtl/gemm_bf16.sv",
    "rtl/gemm_tile_column.sv",
    "rtl/gemm_tile.sv",
    "rtl/gemm_feeder.sv",
    "rtl/gemm_loader.sv",
    "rtl/gemm_accumulator.sv",
    "rtl/gemm_drain.sv",
    "rtl/gemm_sequencer.sv",
    "rtl/gemm_apb.sv",
    "rtl/gemm_core_ctrl.sv",
    "rtl/gemm_mbist.sv",
    "rtl/gemm_control.sv",
    "rtl/gemm_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemm_tb",
    "files": [
      "tb/gemm_ports.sv",
      "tb/gemm_fault_pkg.sv",
      "tb/gemm_model_pkg.sv",
      "tb/gemm_bench_pkg.sv",
      "tb/gemm_test_pkg.sv",
      "tb/gemm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=blocks",
      "+test=overflow",
      "+test=special",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=starts",
      "+test=selftest",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gemm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gemm_unit/func.sdc"
    ]
  },
  "goal": {
    "figure": "mac_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
