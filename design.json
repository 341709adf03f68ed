{
  "top": "taree_sdm",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "taree_sdm_tb",
    "files": [
      "tb/taree_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=bursts",
      "+test=transitions",
      "+test=malformed",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=access_resets +verilator+rand+reset+2 +verilator+seed+12",
      "+test=withdrawn"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram_256x128",
    "sdm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/taree_sdm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
