{
  "top": "rdec_top",
  "files": [
    "rtl/common/ram_256x64.v",
    "rtl/common/ram_256x32.v",
    "rtl/common/rdec_clock_gate.v",
    "rtl/common/rdec_sync.v",
    "rtl/common/rdec_static_reg.v",
    "rtl/lane/rdec_mbist.v",
    "rtl/lane/rdec_land.v",
    "rtl/lane/rdec_fetch.v",
    "rtl/lane/rdec_parse.v",
    "rtl/lane/rdec_resolve.v",
    "rtl/lane/rdec_rows.v",
    "rtl/lane/rdec_program.v",
    "rtl/lane/rdec_lane.v",
    "rtl/top/rdec_reset_sync.v",
    "rtl/top/rdec_tap.v",
    "rtl/top/rdec_test_sync.v",
    "rtl/top/rdec_ingress.v",
    "rtl/top/rdec_dispatch.v",
    "rtl/top/rdec_merge.v",
    "rtl/top/rdec_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdec_top_tb",
    "files": [
      "tb/rdec_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_sizes",
      "+test=single",
      "+test=config",
      "+test=small",
      "+test=limits",
      "+test=errors",
      "+test=rows",
      "+test=random +seed=1",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_tap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rdec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/rdec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
