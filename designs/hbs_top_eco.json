{
  "top": "hbs_top",
  "files": [
    "build/hbs_top_eco/src/rtl/hbs_pkg.sv",
    "build/hbs_top_eco/src/rtl/hbs_sync.sv",
    "build/hbs_top_eco/src/rtl/hbs_reset_sync.sv",
    "build/hbs_top_eco/src/rtl/hbs_clock_gate.sv",
    "build/hbs_top_eco/src/rtl/hbs_sram_256x64.sv",
    "build/hbs_top_eco/src/rtl/hbs_lane.sv",
    "build/hbs_top_eco/src/rtl/hbs_queue.sv",
    "build/hbs_top_eco/src/rtl/hbs_return_arbiter.sv",
    "build/hbs_top_eco/src/rtl/hbs_cluster.sv",
    "build/hbs_top_eco/src/rtl/hbs_intake.sv",
    "build/hbs_top_eco/src/rtl/hbs_digits.sv",
    "build/hbs_top_eco/src/rtl/hbs_scheduler.sv",
    "build/hbs_top_eco/src/rtl/hbs_builder.sv",
    "build/hbs_top_eco/src/rtl/hbs_store.sv",
    "build/hbs_top_eco/src/rtl/hbs_return.sv",
    "build/hbs_top_eco/src/rtl/hbs_end_output.sv",
    "build/hbs_top_eco/src/rtl/hbs_revision.sv",
    "build/hbs_top_eco/src/rtl/hbs_regport.sv",
    "build/hbs_top_eco/src/rtl/hbs_registers.sv",
    "build/hbs_top_eco/src/rtl/hbs_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbs_tb",
    "files": [
      "build/hbs_top_eco/src/tb/hbs_tb_pkg.sv",
      "build/hbs_top_eco/src/tb/hbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=intake_wait,sign",
      "+test=verify",
      "+test=overlap +start=early",
      "+test=overlap +start=midway",
      "+test=overlap +start=drain",
      "+test=core_reset",
      "+test=host_reset,waited",
      "+test=both_resets +seed=3",
      "+test=backpressure +seed=5",
      "+test=malformed",
      "+test=registers,counting +seed=7"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "hbs_cluster"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hbs_top_func.sdc"
    ]
  },
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/wots.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_keygen_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
