{
  "top": "pollux_thp",
  "files": [
    "rtl/thp_sync.sv",
    "rtl/thp_reset_sync.sv",
    "rtl/thp_clock_gate.sv",
    "rtl/thp_sram_256x64.sv",
    "rtl/thp_metal_revision.sv",
    "rtl/thp_regs.sv",
    "rtl/thp_tap_rx.sv",
    "rtl/thp_precoder.sv",
    "rtl/thp_framer.sv",
    "rtl/thp_rs_encoder.sv",
    "rtl/thp_interleaver.sv",
    "rtl/thp_mapper.sv",
    "rtl/thp_lane_ctrl.sv",
    "rtl/pollux_thp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pollux_thp_tb",
    "files": [
      "tests/tb/thp_tb_code.sv",
      "tests/tb/pollux_thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sleep",
      "+test=swaps +seed=3",
      "+test=taplink +seed=4",
      "+test=states +seed=5",
      "+test=lead",
      "+test=regs +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_both +seed=10",
      "+test=reset_random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pollux_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tests/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/pollux_thp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
