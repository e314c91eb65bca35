{
  "top": "skc_top",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_key.sv",
    "rtl/lk_xbar.sv",
    "rtl/lk_cmp.sv",
    "rtl/lk_prot.sv",
    "rtl/lk_pipe.sv",
    "rtl/bank_ctl.sv",
    "rtl/rc_merge.sv",
    "rtl/miss_fill.sv",
    "rtl/kchg.sv",
    "rtl/skc_part.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/rst_pipe.sv",
    "rtl/ks_in.sv",
    "rtl/ks_arb.sv",
    "rtl/kc_bcast.sv",
    "rtl/kc_ack.sv",
    "rtl/kc_commit.sv",
    "rtl/ahb_cdc.sv",
    "rtl/ahb_if.sv",
    "rtl/regs.sv",
    "rtl/skc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skc_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/skc_bench_pkg.sv",
      "tb/skc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=review",
      "+test=review2",
      "+test=errors",
      "+test=backpressure",
      "+test=retry",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=revision",
      "+test=repairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/skc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "skc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skc_top/config.mk",
    "sdc": [
      "constraints/skc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
