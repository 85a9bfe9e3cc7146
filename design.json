{
  "top": "chz",
  "files": [
    "rtl/acc_adder.sv",
    "rtl/cg_cell.sv",
    "rtl/cordic_gain.sv",
    "rtl/cst.sv",
    "rtl/fmt.sv",
    "rtl/hbd.sv",
    "rtl/lane.sv",
    "rtl/mult17x16.sv",
    "rtl/ofdm_queue.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/rot.sv",
    "rtl/round_sat.sv",
    "rtl/sbuf.sv",
    "rtl/sched.sv",
    "rtl/scqam_queue.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/xbar.sv",
    "rtl/chz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chz_tb",
    "files": [
      "tb/gate_watch.sv",
      "tb/chz_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_cfg",
      "+test=reset_read",
      "+test=swap_odd",
      "+test=swap_even",
      "+test=swap_past_twice",
      "+test=regport",
      "+test=limits",
      "+test=enables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arith.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chz_func.sdc",
      "constraints/chz_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ofdm_out_per_kcycle",
    "claimed": 204.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
