{
  "top": "dfse",
  "files": [
    "rtl/dfse_pkg.sv",
    "rtl/dfse_sync.sv",
    "rtl/dfse_reset_sync.sv",
    "rtl/dfse_clock_gate.sv",
    "rtl/dfse_sram_256x128.sv",
    "rtl/dfse_sram_256x64.sv",
    "rtl/dfse_engine_select.sv",
    "rtl/dfse_engine_slicer.sv",
    "rtl/dfse_engine_tail.sv",
    "rtl/dfse_engine_branch.sv",
    "rtl/dfse_engine_acs.sv",
    "rtl/dfse_engine_feed.sv",
    "rtl/dfse_engine_collector.sv",
    "rtl/dfse_engine.sv",
    "rtl/dfse_tile_arbiter.sv",
    "rtl/dfse_tile_read.sv",
    "rtl/dfse_tile_write.sv",
    "rtl/dfse_tile_dispatch.sv",
    "rtl/dfse_tile_coef.sv",
    "rtl/dfse_tile.sv",
    "rtl/dfse_regs.sv",
    "rtl/dfse_commit.sv",
    "rtl/dfse_status.sv",
    "rtl/dfse_coef_stage.sv",
    "rtl/dfse_sample_input.sv",
    "rtl/dfse_write_stage.sv",
    "rtl/dfse_feeder.sv",
    "rtl/dfse_sample_read.sv",
    "rtl/dfse_decision_write.sv",
    "rtl/dfse_drain.sv",
    "rtl/dfse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dfse_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "sim/ICGx1_ASAP7_75t_R.v",
      "tb/dfse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=apb_reset",
      "+test=commit",
      "+test=stop",
      "+test=registers",
      "+test=ties",
      "+test=slots",
      "+test=retry",
      "+test=block_numbers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dfse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfse/config.tcl",
    "sdc": [
      "constraints/dfse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
