{
  "top": "hbs_top",
  "files": [
    "rtl/hbs_pkg.sv",
    "rtl/hbs_sync.sv",
    "rtl/hbs_reset_sync.sv",
    "rtl/hbs_clock_gate.sv",
    "rtl/hbs_sram_256x64.sv",
    "rtl/hbs_lane.sv",
    "rtl/hbs_queue.sv",
    "rtl/hbs_return_arbiter.sv",
    "rtl/hbs_cluster.sv",
    "rtl/hbs_intake.sv",
    "rtl/hbs_digits.sv",
    "rtl/hbs_scheduler.sv",
    "rtl/hbs_builder.sv",
    "rtl/hbs_store.sv",
    "rtl/hbs_return.sv",
    "rtl/hbs_end_output.sv",
    "rtl/hbs_revision.sv",
    "rtl/hbs_regport.sv",
    "rtl/hbs_registers.sv",
    "rtl/hbs_top.sv"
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
      "tb/hbs_tb_pkg.sv",
      "tb/hbs_tb.sv"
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
      "+test=host_reset",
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