{
  "top": "cls_engine",
  "files": ["rtl/common/cls_sram_256x64.sv", "rtl/common/cls_sram_256x128.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "coati_cls_tb",
    "instance": "dut.u_engine0",
    "files": ["rtl/common/cls_clock_gate.sv", "rtl/common/cls_sync.sv", "rtl/common/cls_reset_sync.sv",
              "rtl/common/cls_sram_128x64.sv", "rtl/top/*.sv",
              "tb/coati_cls_tb_case_pkg.sv", "tb/coati_cls_tb_axi.sv", "tb/coati_cls_tb_tap.sv",
              "tb/coati_cls_tb_keys.sv", "tb/coati_cls_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=updates", "+test=action_race",
                 "+test=resets +verilator+rand+reset+2 +verilator+seed+5", "+test=axi", "+test=bist_tap", "+test=bist_axi",
                 "+test=bist_fault +stuck_macro=u_engine2.u_rule_bank1. +stuck_bit=5 +fail_bit=21",
                 "+test=bist_fault +stuck_macro=u_engine0.u_rule_bank2. +stuck_bit=100 +fail_bit=6",
                 "+test=wake"]
  },
  "spec": "doc/specification.rst",
  "model": "model/coati_model/walker.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/cls_engine/config.mk", "sdc": ["constraints/cls_engine/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_key", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
