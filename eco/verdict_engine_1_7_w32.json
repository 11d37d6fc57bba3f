{
  "top": "verdict_engine",
  "files": [
    "build/release_1_7/w32/src/rtl/clock_gate.sv",
    "build/release_1_7/w32/src/rtl/macro_clock_gate.sv",
    "build/release_1_7/w32/src/rtl/sync_2ff.sv",
    "build/release_1_7/w32/src/rtl/record_bank.sv",
    "build/release_1_7/w32/src/rtl/map_memory.sv",
    "build/release_1_7/w32/src/rtl/counter_memory.sv",
    "build/release_1_7/w32/src/rtl/intake.sv",
    "build/release_1_7/w32/src/rtl/reorder_tracker.sv",
    "build/release_1_7/w32/src/rtl/record_store.sv",
    "build/release_1_7/w32/src/rtl/map_lookup.sv",
    "build/release_1_7/w32/src/rtl/output_fifo.sv",
    "build/release_1_7/w32/src/rtl/action_dispatch.sv",
    "build/release_1_7/w32/src/rtl/statistics.sv",
    "build/release_1_7/w32/src/rtl/apb_registers.sv",
    "build/release_1_7/w32/src/rtl/init_sweep.sv",
    "build/release_1_7/w32/src/rtl/verdict_engine.sv"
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
      "build/release_1_7/w32/src/tb/verdict_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset,ready_reset",
      "+test=apb_reset,apb_abandon",
      "+test=backpressure,ready_misses",
      "+test=window",
      "+test=duplicates",
      "+test=bank_conflict",
      "+test=counters",
      "+test=flush,flush_copies,flush_load",
      "+test=registers,ready_register",
      "+test=map_race,ready_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release_1_7/w32/src/model/verdict_engine_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/release_1_7.mk",
    "sdc": [
      "constraints/release_1_3/verdict_engine_func.sdc"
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
