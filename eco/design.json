{
  "top": "hussar_feq",
  "files": [
    "build/eco/src/rtl/feq_clock_gate.v",
    "build/eco/src/rtl/feq_reset_sync.v",
    "build/eco/src/rtl/feq_sram_1024x64.v",
    "build/eco/src/rtl/feq_sram_1024x32.v",
    "build/eco/src/rtl/feq_regs.v",
    "build/eco/src/rtl/feq_ingress.v",
    "build/eco/src/rtl/feq_tonemap.v",
    "build/eco/src/rtl/feq_carrier_store.v",
    "build/eco/src/rtl/feq_equalizer.v",
    "build/eco/src/rtl/feq_lms.v",
    "build/eco/src/rtl/feq_floor_select.v",
    "build/eco/src/rtl/feq_noise.v",
    "build/eco/src/rtl/feq_demapper.v",
    "build/eco/src/rtl/feq_lane.v",
    "build/eco/src/rtl/feq_packer.v",
    "build/eco/src/rtl/hussar_feq.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "cfg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hussar_feq_tb",
    "files": ["build/eco/src/tb/hussar_feq_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco/src/tests/cases",
      "+test=mixed +seed=2 +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco/src/tests/cases",
      "+test=frame_ends +seed=4 +cases=build/eco/src/tests/cases",
      "+test=crossings +seed=5 +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=6 +cases=build/eco/src/tests/cases",
      "+test=reset_cfg +seed=7 +cases=build/eco/src/tests/cases",
      "+test=reset_both +seed=8 +cases=build/eco/src/tests/cases",
      "+test=sweep +seed=9 +cases=build/eco/src/tests/cases",
      "+test=short_symbols +seed=10 +cases=build/eco/src/tests/cases",
      "+test=axi_tables +seed=11 +cases=build/eco/src/tests/cases",
      "+test=arith +seed=12 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/feq_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
