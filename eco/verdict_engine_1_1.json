{
  "top": "verdict_engine",
  "files": [
    "build/eco_1_1/src/rtl/clock_gate.sv",
    "build/eco_1_1/src/rtl/sync_2ff.sv",
    "build/eco_1_1/src/rtl/record_bank.sv",
    "build/eco_1_1/src/rtl/map_memory.sv",
    "build/eco_1_1/src/rtl/counter_memory.sv",
    "build/eco_1_1/src/rtl/intake.sv",
    "build/eco_1_1/src/rtl/reorder_tracker.sv",
    "build/eco_1_1/src/rtl/record_store.sv",
    "build/eco_1_1/src/rtl/map_lookup.sv",
    "build/eco_1_1/src/rtl/output_fifo.sv",
    "build/eco_1_1/src/rtl/action_dispatch.sv",
    "build/eco_1_1/src/rtl/statistics.sv",
    "build/eco_1_1/src/rtl/apb_registers.sv",
    "build/eco_1_1/src/rtl/init_sweep.sv",
    "build/eco_1_1/src/rtl/verdict_engine.sv"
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
      "build/eco_1_1/src/tb/verdict_engine_tb.sv"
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
      "+test=registers",
      "+test=map_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_1_1/src/model/verdict_engine_model.py",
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
