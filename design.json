{
  "top": "culcairn_scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram.sv",
    "rtl/scu_bank.sv",
    "rtl/scu_set_mux.sv",
    "rtl/scu_loader.sv",
    "rtl/scu_ready_select.sv",
    "rtl/scu_drainer.sv",
    "rtl/scu_challenge.sv",
    "rtl/scu_apb_regs.sv",
    "rtl/scu_cmd_bridge.sv",
    "rtl/scu_lane.sv",
    "rtl/scu_operand.sv",
    "rtl/scu_fold.sv",
    "rtl/scu_round_sum.sv",
    "rtl/scu_sequencer.sv",
    "rtl/culcairn_scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "culcairn_scu_tb",
    "files": [
      "tb/scu_hooks_pkg.sv",
      "tb/scu_reference_pkg.sv",
      "tb/scu_bench_pkg.sv",
      "tb/culcairn_scu_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SCU_BENCH_HOOKS"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=1",
      "+test=reset_apb +seed=2",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/culcairn_scu.sdc"
    ]
  },
  "goal": {
    "figure": "layer_cycles_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
