{
  "top": "ndola_dnr",
  "files": [
    "rtl/dnr_core_pkg.sv",
    "rtl/dnr_agreement.sv",
    "rtl/dnr_ahb_slave.sv",
    "rtl/dnr_clock_control.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_coarse_store.sv",
    "rtl/dnr_collapse_add.sv",
    "rtl/dnr_column_reader.sv",
    "rtl/dnr_config_core.sv",
    "rtl/dnr_config_fabric.sv",
    "rtl/dnr_core.sv",
    "rtl/dnr_engine.sv",
    "rtl/dnr_fusion.sv",
    "rtl/dnr_gradient.sv",
    "rtl/dnr_hold_fifo.sv",
    "rtl/dnr_input_stage.sv",
    "rtl/dnr_lane_unpacker.sv",
    "rtl/dnr_level0_ring.sv",
    "rtl/dnr_level1_collapse.sv",
    "rtl/dnr_level1_store.sv",
    "rtl/dnr_output_stage.sv",
    "rtl/dnr_predict.sv",
    "rtl/dnr_reconstruct.sv",
    "rtl/dnr_reduce.sv",
    "rtl/dnr_reset_select.sv",
    "rtl/dnr_revision.sv",
    "rtl/dnr_row_banks.sv",
    "rtl/dnr_row_reader.sv",
    "rtl/dnr_scheduler.sv",
    "rtl/dnr_sram_2048x39.sv",
    "rtl/dnr_sram_256x128.sv",
    "rtl/dnr_sram_256x64.sv",
    "rtl/dnr_status_core.sv",
    "rtl/dnr_status_fabric.sv",
    "rtl/dnr_sync.sv",
    "rtl/dnr_tensor.sv",
    "rtl/dnr_window.sv",
    "rtl/ndola_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ndola_dnr_tb",
    "files": [
      "tb/dnr_model_pkg.sv",
      "tb/dnr_bench_pkg.sv",
      "tb/ndola_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=ramps",
      "+test=noise",
      "+test=bright_edge",
      "+test=stripes",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=backpressure +seed=3",
      "+test=malformed +seed=5",
      "+test=ahb",
      "+test=commit_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dnr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_64_pixels",
    "claimed": 85.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
