{
  "top": "prach_top",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/common/prach_clock_gate.sv",
    "rtl/common/prach_ram_1p256x64.sv",
    "rtl/common/prach_ram_2p256x32.sv",
    "rtl/common/prach_reset_sync.sv",
    "rtl/common/prach_sync.sv",
    "rtl/bank/prach_bank.sv",
    "rtl/bank/prach_bank_cmult.sv",
    "rtl/bank/prach_bank_fft.sv",
    "rtl/bank/prach_bank_input.sv",
    "rtl/bank/prach_bank_peak.sv",
    "rtl/bank/prach_bank_power.sv",
    "rtl/top/prach_top.sv",
    "rtl/top/prach_top_broadcast.sv",
    "rtl/top/prach_top_coefgen.sv",
    "rtl/top/prach_top_cordic.sv",
    "rtl/top/prach_top_egress.sv",
    "rtl/top/prach_top_host_bridge.sv",
    "rtl/top/prach_top_ingress.sv",
    "rtl/top/prach_top_merge.sv",
    "rtl/top/prach_top_regfile.sv",
    "rtl/top/prach_top_sequencer.sv",
    "rtl/top/prach_top_symbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "tb/prach_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=doppler",
      "+test=zones",
      "+test=stall",
      "+test=saturation",
      "+test=ingress",
      "+test=registers",
      "+test=host_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=reset_min +seed=3",
      "+test=bank_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "prach_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prach_top/config.mk",
    "sdc": [
      "flow/constraints/prach_top.sdc"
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
