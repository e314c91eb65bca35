{
  "top": "skc_top",
  "files": [
    "build/eco/tree_b/rtl/clk_gate.sv",
    "build/eco/tree_b/rtl/sram_tag.sv",
    "build/eco/tree_b/rtl/sram_key.sv",
    "build/eco/tree_b/rtl/lk_xbar.sv",
    "build/eco/tree_b/rtl/lk_cmp.sv",
    "build/eco/tree_b/rtl/lk_prot.sv",
    "build/eco/tree_b/rtl/lk_pipe.sv",
    "build/eco/tree_b/rtl/bank_ctl.sv",
    "build/eco/tree_b/rtl/rc_merge.sv",
    "build/eco/tree_b/rtl/miss_fill.sv",
    "build/eco/tree_b/rtl/kchg.sv",
    "build/eco/tree_b/rtl/skc_part.sv",
    "build/eco/tree_b/rtl/sync_2ff.sv",
    "build/eco/tree_b/rtl/rst_sync.sv",
    "build/eco/tree_b/rtl/rst_pipe.sv",
    "build/eco/tree_b/rtl/ks_in.sv",
    "build/eco/tree_b/rtl/ks_arb.sv",
    "build/eco/tree_b/rtl/kc_bcast.sv",
    "build/eco/tree_b/rtl/kc_ack.sv",
    "build/eco/tree_b/rtl/kc_commit.sv",
    "build/eco/tree_b/rtl/ahb_cdc.sv",
    "build/eco/tree_b/rtl/ahb_if.sv",
    "build/eco/tree_b/rtl/regs.sv",
    "build/eco/tree_b/rtl/skc_top.sv"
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
      "build/eco/tree_b/tb/models/sram_fault_pkg.sv",
      "build/eco/tree_b/tb/skc_bench_pkg.sv",
      "build/eco/tree_b/tb/skc_tb.sv"
    ],
    "inc": [
      "build/eco/tree_b/tb"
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
    ],
    "defines": [
      "SKC_REVISION_B"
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
