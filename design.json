{
  "top": "gdc",
  "files": [
    "rtl/gdc_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/cache_ram.sv",
    "rtl/cache_window.sv",
    "rtl/cdc.sv",
    "rtl/clock_gate.sv",
    "rtl/curve_check.sv",
    "rtl/fill.sv",
    "rtl/footprint.sv",
    "rtl/gdc.sv",
    "rtl/lane.sv",
    "rtl/leaf_queue.sv",
    "rtl/line_cache.sv",
    "rtl/node_ram.sv",
    "rtl/node_store.sv",
    "rtl/out_pack.sv",
    "rtl/proj_cordic.sv",
    "rtl/proj_eval.sv",
    "rtl/proj_mul.sv",
    "rtl/reset_sync.sv",
    "rtl/stall_ctrl.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_sched.sv",
    "rtl/tile_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "gdc_tb",
    "files": [
      "tb/gdc_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/source_model.sv",
      "tb/output_checker.sv",
      "tb/gdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=slope20",
      "+test=rot90",
      "+test=minify",
      "+test=overflow8",
      "+test=border",
      "+test=curve",
      "+test=core_reset",
      "+test=apb_reset,apb_reset_access",
      "+test=reset_lengths",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gdc_model.py",
  "macros": [
    "fakeram7_128x64",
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
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
