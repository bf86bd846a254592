{
  "top": "reasm_top",
  "files": [
    "rtl/reasm_pkg.sv",
    "rtl/reasm_clock_gate.sv",
    "rtl/reasm_sram_*.sv",
    "rtl/bank_*.sv",
    "rtl/reasm_bank.sv",
    "rtl/release_*.sv",
    "rtl/reasm_release.sv",
    "rtl/top_*.sv",
    "rtl/reasm_top.sv"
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
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x64",
    "fakeram7_256x32",
    "reasm_bank",
    "reasm_release"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/reasm_top_func.sdc",
      "constraints/reasm_top_shift.sdc"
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
