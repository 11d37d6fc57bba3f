{
  "top": "verdict_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/record_bank.sv",
    "rtl/map_memory.sv",
    "rtl/counter_memory.sv",
    "rtl/intake.sv",
    "rtl/reorder_tracker.sv",
    "rtl/record_store.sv",
    "rtl/map_lookup.sv",
    "rtl/output_fifo.sv",
    "rtl/action_dispatch.sv",
    "rtl/statistics.sv",
    "rtl/apb_registers.sv",
    "rtl/init_sweep.sv",
    "rtl/verdict_engine.sv"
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
    "top": "verdict_engine_tb",
    "files": [
      "tb/verdict_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=window",
      "+test=duplicates",
      "+test=bank_conflict",
      "+test=counters",
      "+test=flush",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/verdict_engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/verdict_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdicts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
