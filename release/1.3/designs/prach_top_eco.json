{
  "top": "prach_top",
  "files": [
    "build/bank_enable/src/rtl/prach_pkg.sv",
    "build/bank_enable/src/rtl/common/prach_clock_gate.sv",
    "build/bank_enable/src/rtl/common/prach_ram_1p512x64.sv",
    "build/bank_enable/src/rtl/common/prach_ram_2p512x32.sv",
    "build/bank_enable/src/rtl/common/prach_reset_sync.sv",
    "build/bank_enable/src/rtl/common/prach_sync.sv",
    "build/bank_enable/src/rtl/bank/prach_bank.sv",
    "build/bank_enable/src/rtl/bank/prach_bank_cmult.sv",
    "build/bank_enable/src/rtl/bank/prach_bank_fft.sv",
    "build/bank_enable/src/rtl/bank/prach_bank_input.sv",
    "build/bank_enable/src/rtl/bank/prach_bank_peak.sv",
    "build/bank_enable/src/rtl/bank/prach_bank_power.sv",
    "build/bank_enable/src/rtl/top/prach_top.sv",
    "build/bank_enable/src/rtl/top/prach_top_broadcast.sv",
    "build/bank_enable/src/rtl/top/prach_top_coefgen.sv",
    "build/bank_enable/src/rtl/top/prach_top_cordic.sv",
    "build/bank_enable/src/rtl/top/prach_top_egress.sv",
    "build/bank_enable/src/rtl/top/prach_top_host_bridge.sv",
    "build/bank_enable/src/rtl/top/prach_top_ingress.sv",
    "build/bank_enable/src/rtl/top/prach_top_merge.sv",
    "build/bank_enable/src/rtl/top/prach_top_regfile.sv",
    "build/bank_enable/src/rtl/top/prach_top_sequencer.sv",
    "build/bank_enable/src/rtl/top/prach_top_symbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "host_clk",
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
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_top_tb",
    "files": [
      "build/bank_enable/src/tb/prach_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bank_enable/src/tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=build/bank_enable/src/tests/cases/workload",
      "+test=doppler +case=build/bank_enable/src/tests/cases/doppler",
      "+test=zones +case=build/bank_enable/src/tests/cases/zones",
      "+test=stall +case=build/bank_enable/src/tests/cases/stall",
      "+test=saturation +case=build/bank_enable/src/tests/cases/saturation",
      "+test=ingress +case=build/bank_enable/src/tests/cases/ingress",
      "+test=registers +case=build/bank_enable/src/tests/cases/traffic",
      "+test=host_reset +seed=1 +case=build/bank_enable/src/tests/cases/traffic",
      "+test=core_reset +seed=2 +case=build/bank_enable/src/tests/cases/traffic",
      "+test=reset_min +seed=3 +case=build/bank_enable/src/tests/cases/traffic",
      "+test=bank_enable +case=build/bank_enable/src/tests/cases/bank_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bank_enable/src/model/prach_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "prach_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "release/1.3/flow/prach_top/config.mk",
    "sdc": [
      "release/1.3/flow/constraints/prach_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
