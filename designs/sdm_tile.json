{
  "top": "sdm_tile",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_tile*.sv",
    "rtl/sdm_segment_unit.sv",
    "rtl/sdm_min_tree.sv",
    "rtl/sdm_sqrt.sv",
    "rtl/sdm_alpha.sv",
    "rtl/sdm_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdm_tile_tb",
    "files": [
      "tb/sdm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=transitions",
      "+test=workload",
      "+test=edges",
      "+test=raw",
      "+test=stall",
      "+test=stall +seed=2",
      "+test=stall_long",
      "+test=reset",
      "+test=reset_random",
      "+test=reset_random +seed=3",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdm_tile.func.sdc"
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
