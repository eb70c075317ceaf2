{
  "top": "frer",
  "files": [
    "rtl/frer_icg.v",
    "rtl/frer_rstsync.v",
    "rtl/frer_clkgen.v",
    "rtl/frer_sram_256x32.v",
    "rtl/frer_sram_256x16.v",
    "rtl/frer_recover.v",
    "rtl/frer_sweep.v",
    "rtl/frer_bank.v",
    "rtl/frer_lane.v",
    "rtl/frer_xbar.v",
    "rtl/frer_verdict.v",
    "rtl/frer_seqgen.v",
    "rtl/frer_csr.v",
    "rtl/frer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frer_tb",
    "files": [
      "tb/frer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/recovery.txt",
      "tests/cases/counterexamples.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +parity=1",
      "+test=latency +parity=1",
      "+test=case +case=tests/cases/recovery.txt",
      "+test=csr",
      "+test=csr +parity=1",
      "+test=seqgen",
      "+test=resets",
      "+test=resets +parity=1",
      "+test=reset_transfer +parity=1",
      "+test=case +case=tests/cases/counterexamples.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frer_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
