{
  "top": "prach_bank",
  "files": [
    "release/1.3/rtl/prach_pkg.sv",
    "release/1.3/rtl/common/prach_clock_gate.sv",
    "release/1.3/rtl/common/prach_ram_1p512x64.sv",
    "release/1.3/rtl/common/prach_ram_2p512x32.sv",
    "release/1.3/rtl/common/prach_reset_sync.sv",
    "release/1.3/rtl/common/prach_sync.sv",
    "release/1.3/rtl/bank/prach_bank.sv",
    "release/1.3/rtl/bank/prach_bank_cmult.sv",
    "release/1.3/rtl/bank/prach_bank_fft.sv",
    "release/1.3/rtl/bank/prach_bank_input.sv",
    "release/1.3/rtl/bank/prach_bank_peak.sv",
    "release/1.3/rtl/bank/prach_bank_power.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prach_top_tb",
    "files": [
      "release/1.3/rtl/top/prach_top.sv",
      "release/1.3/rtl/top/prach_top_broadcast.sv",
      "release/1.3/rtl/top/prach_top_coefgen.sv",
      "release/1.3/rtl/top/prach_top_cordic.sv",
      "release/1.3/rtl/top/prach_top_egress.sv",
      "release/1.3/rtl/top/prach_top_host_bridge.sv",
      "release/1.3/rtl/top/prach_top_ingress.sv",
      "release/1.3/rtl/top/prach_top_merge.sv",
      "release/1.3/rtl/top/prach_top_regfile.sv",
      "release/1.3/rtl/top/prach_top_sequencer.sv",
      "release/1.3/rtl/top/prach_top_symbuf.sv",
      "release/1.3/tb/prach_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "release/1.3/tests/cases"
    ],
    "instance": "dut.u_bank0",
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
      "+test=reset_min +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "release/1.3/model/prach_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "release/1.3/flow/prach_bank/config.mk",
    "sdc": [
      "release/1.3/flow/constraints/prach_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlation_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
