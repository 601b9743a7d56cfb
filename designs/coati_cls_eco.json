{
  "top": "coati_cls",
  "files": [
    "build/coati_cls_eco/src/rtl/common/*.sv",
    "build/coati_cls_eco/src/rtl/engine/*.sv",
    "build/coati_cls_eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coati_cls_tb",
    "files": [
      "build/coati_cls_eco/src/tb/coati_cls_tb_case_pkg.sv",
      "build/coati_cls_eco/src/tb/coati_cls_tb_axi.sv",
      "build/coati_cls_eco/src/tb/coati_cls_tb_tap.sv",
      "build/coati_cls_eco/src/tb/coati_cls_tb_keys.sv",
      "build/coati_cls_eco/src/tb/coati_cls_tb.sv"
    ],
    "inc": [
      "build/coati_cls_eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=updates",
      "+test=action_race",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=axi",
      "+test=bist_tap",
      "+test=bist_axi",
      "+test=bist_fault +stuck_macro=u_engine2.u_rule_bank1. +stuck_bit=5 +fail_bit=21",
      "+test=bist_fault +stuck_macro=u_engine0.u_rule_bank2. +stuck_bit=100 +fail_bit=6",
      "+test=tap",
      "+test=wake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coati_model/walker.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "cls_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/coati_cls/config.mk",
    "sdc": [
      "constraints/coati_cls/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_key",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
