{
  "top": "mvv",
  "files": [
    "rtl/mvv_clock_gate.sv",
    "rtl/mvv_sync.sv",
    "rtl/mvv_reset_sync.sv",
    "rtl/mvv_sram_64x256.sv",
    "rtl/mvv_sram_256x64.sv",
    "rtl/mvv_regs.sv",
    "rtl/mvv_cdc.sv",
    "rtl/mvv_ingest.sv",
    "rtl/mvv_history.sv",
    "rtl/mvv_period.sv",
    "rtl/mvv_minima.sv",
    "rtl/mvv_context.sv",
    "rtl/mvv_resolver.sv",
    "rtl/mvv_linebuf.sv",
    "rtl/mvv_decision.sv",
    "rtl/mvv_outq.sv",
    "rtl/mvv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mvv_tb",
    "files": [
      "tb/mvv_bench_pkg.sv",
      "tb/mvv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=periodic",
      "+test=penalty",
      "+test=geometry",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=apply",
      "+test=regs",
      "+test=frame",
      "+test=toggle",
      "+test=fab_pulse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvv_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mvv_func.sdc"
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
