{
  "top": "gdc",
  "files": [
    "build/gdc/eco1/src/rtl/gdc_pkg.sv",
    "build/gdc/eco1/src/rtl/apb_regs.sv",
    "build/gdc/eco1/src/rtl/cache_ram.sv",
    "build/gdc/eco1/src/rtl/cache_window.sv",
    "build/gdc/eco1/src/rtl/cdc.sv",
    "build/gdc/eco1/src/rtl/clock_gate.sv",
    "build/gdc/eco1/src/rtl/curve_check.sv",
    "build/gdc/eco1/src/rtl/fill.sv",
    "build/gdc/eco1/src/rtl/footprint.sv",
    "build/gdc/eco1/src/rtl/gdc.sv",
    "build/gdc/eco1/src/rtl/lane.sv",
    "build/gdc/eco1/src/rtl/leaf_queue.sv",
    "build/gdc/eco1/src/rtl/line_cache.sv",
    "build/gdc/eco1/src/rtl/node_ram.sv",
    "build/gdc/eco1/src/rtl/node_store.sv",
    "build/gdc/eco1/src/rtl/out_pack.sv",
    "build/gdc/eco1/src/rtl/proj_cordic.sv",
    "build/gdc/eco1/src/rtl/proj_eval.sv",
    "build/gdc/eco1/src/rtl/proj_mul.sv",
    "build/gdc/eco1/src/rtl/reset_sync.sv",
    "build/gdc/eco1/src/rtl/stall_ctrl.sv",
    "build/gdc/eco1/src/rtl/sync_bit.sv",
    "build/gdc/eco1/src/rtl/tile_sched.sv",
    "build/gdc/eco1/src/rtl/tile_setup.sv"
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
      "build/gdc/eco1/src/tb/gdc_tb_pkg.sv",
      "build/gdc/eco1/src/tb/apb_master.sv",
      "build/gdc/eco1/src/tb/source_model.sv",
      "build/gdc/eco1/src/tb/output_checker.sv",
      "build/gdc/eco1/src/tb/gdc_tb.sv"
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
