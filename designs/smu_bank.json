{
  "top": "smu_bank",
  "files": [
    "rtl/smu_icg.sv",
    "rtl/smu_sram.sv",
    "rtl/smu_mq.sv",
    "rtl/smu_ldq.sv",
    "rtl/smu_port.sv",
    "rtl/smu_rmw.sv",
    "rtl/smu_evict.sv",
    "rtl/smu_bank_out.sv",
    "rtl/smu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "buchu_smu_tb",
    "files": [
      "rtl/smu_sync.sv",
      "rtl/smu_rst_sync.sv",
      "rtl/smu_rst.sv",
      "rtl/smu_regs.sv",
      "rtl/smu_decode.sv",
      "rtl/smu_xbar.sv",
      "rtl/smu_ingress.sv",
      "rtl/smu_resp.sv",
      "rtl/smu_l2_arb.sv",
      "rtl/buchu_smu.sv",
      "model/smu_ref.sv",
      "tb/smu_bench.sv",
      "tb/buchu_smu_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "instance": "dut.u_bank0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smu_bank/config.mk",
    "sdc": [
      "constraints/smu_bank_func.sdc",
      "constraints/smu_bank_shift.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
