{
  "top": "hussar_feq_2k",
  "files": [
    "rtl/feq_clock_gate.v",
    "rtl/feq_metal_const.v",
    "rtl/feq_reset_sync.v",
    "rtl/feq_sram_1024x64.v",
    "rtl/feq_sram_1024x32.v",
    "rtl/feq_regs.v",
    "rtl/feq_ingress.v",
    "rtl/feq_tonemap.v",
    "rtl/feq_carrier_store.v",
    "rtl/feq_equalizer.v",
    "rtl/feq_lms.v",
    "rtl/feq_normalize.v",
    "rtl/feq_noise.v",
    "rtl/feq_demapper.v",
    "rtl/feq_lane.v",
    "rtl/feq_packer.v",
    "rtl/hussar_feq.v",
    "rtl/hussar_feq_2k.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cfg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hussar_feq_2k_tb",
    "files": [
      "tb/hussar_feq_2k_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_2k"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=backpressure +seed=3",
      "+test=frame_ends +seed=4",
      "+test=crossings +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +seed=8",
      "+test=sweep +seed=9",
      "+test=gap +seed=10",
      "+test=axi_tables +seed=11",
      "+test=arith +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feq_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
