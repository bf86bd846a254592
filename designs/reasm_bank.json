{
  "top": "reasm_bank",
  "files": [
    "rtl/reasm_pkg.sv",
    "rtl/reasm_clock_gate.sv",
    "rtl/reasm_sram_256x128.sv",
    "rtl/reasm_sram_256x32.sv",
    "rtl/bank_*.sv",
    "rtl/reasm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "reasm_tb",
    "files": [
      "rtl/reasm_sram_256x64.sv",
      "rtl/release_*.sv",
      "rtl/reasm_release.sv",
      "rtl/top_*.sv",
      "rtl/reasm_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=overlap",
      "+test=holes",
      "+test=pool",
      "+test=reopen",
      "+test=onebank",
      "+test=sameslot",
      "+test=returns",
      "+test=config",
      "+test=order",
      "+test=hang",
      "+test=relinked",
      "+test=segments",
      "+test=slowreturns",
      "+test=oddpackets",
      "+test=stale",
      "+test=keptcells"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reasm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/reasm_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
