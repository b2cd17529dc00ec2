{
  "top": "cabac_array",
  "files": [
    "rtl/row/row_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/row/row_pa*.sv",
    "rtl/row/row_[!p]*.sv",
    "rtl/row/cabac_row.sv",
    "rtl/top/top_*.sv",
    "rtl/top/cabac_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cabac_array_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=handoff",
      "+test=contention",
         "+test=ctb_sizes",
      "+test=narrow",
      "+test=wide_row",
      "+test=stream_faults",
         "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=axi_stress +seed=3",
      "+test=slow_writes +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/syntax.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256",
    "cabac_row"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cabac_array/config.mk",
    "sdc": [
      "constraints/cabac_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
