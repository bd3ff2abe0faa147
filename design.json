{
  "top": "buchu_smu",
  "files": [
    "rtl/smu_icg.sv",
    "rtl/smu_sram.sv",
    "rtl/smu_mq.sv",
    "rtl/smu_ldq.sv",
    "rtl/smu_port.sv",
    "rtl/smu_rmw.sv",
    "rtl/smu_evict.sv",
    "rtl/smu_bank_out.sv",
    "rtl/smu_bank.sv",
    "rtl/smu_sync.sv",
    "rtl/smu_rst_sync.sv",
    "rtl/smu_rst.sv",
    "rtl/smu_regs.sv",
    "rtl/smu_decode.sv",
    "rtl/smu_xbar.sv",
    "rtl/smu_ingress.sv",
    "rtl/smu_resp.sv",
    "rtl/smu_l2_arb.sv",
    "rtl/buchu_smu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buchu_smu_tb",
    "files": [
      "model/smu_ref.sv",
      "tb/smu_bench.sv",
      "tb/buchu_smu_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=latency",
      "+test=l2_credit",
      "+test=flush_disable",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=dirty_limit",
      "+test=flush_disable +case=flush_traffic +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smu_ref.sv",
  "macros": [
    "fakeram_256x64",
    "smu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/buchu_smu_func.sdc",
      "constraints/buchu_smu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stores_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
