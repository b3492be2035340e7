{
  "top": "mcs_top",
  "files": [
    "rtl/mcs_sync.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_sram_256x128.sv",
    "rtl/mcs_sram_256x64.sv",
    "rtl/mcs_monty_mul.sv",
    "rtl/mcs_mul_sched.sv",
    "rtl/mcs_table_former.sv",
    "rtl/mcs_round_eval.sv",
    "rtl/mcs_fold.sv",
    "rtl/mcs_bank_seq.sv",
    "rtl/mcs_bank.sv",
    "rtl/mcs_trace_dist.sv",
    "rtl/mcs_exchange.sv",
    "rtl/mcs_sum_reduce.sv",
    "rtl/mcs_chal_bcast.sv",
    "rtl/mcs_run_seq.sv",
    "rtl/mcs_regs.sv",
    "rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mcs_tb",
    "files": [
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload +seed=2",
      "+test=backpressure +seed=3",
      "+test=groupmap +seed=4",
      "+test=claim +seed=5",
      "+test=errors +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb_race +seed=8",
      "+test=reset_apb +seed=9",
      "+test=registers +seed=10",
      "+test=test_mode +seed=11",
      "+test=reset_run_race +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mcs_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": 36
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASIC Design of Low Area RSA Crypto-core based on Montgomery Multiplier"
    ]
  }
}
