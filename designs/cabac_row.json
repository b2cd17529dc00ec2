{
  "top": "cabac_row",
  "files": [
    "rtl/row/row_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/row/row_pa*.sv",
    "rtl/row/row_[!p]*.sv",
    "rtl/row/cabac_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cabac_array_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/sram_256x128.sv",
      "rtl/lib/sram_64x256.sv",
      "rtl/top/top_*.sv",
      "rtl/top/cabac_array.sv",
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
    ],
    "instance": "dut.u_row0"
  },
  "spec": "doc/plan.rst",
  "model": "model/syntax.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cabac_row/config.mk",
    "sdc": [
      "constraints/cabac_row_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
