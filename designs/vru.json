{
  "top": "vru",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/spine/*.sv",
    "rtl/vru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vru_tb",
    "files": [
      "tb/vru_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_cross",
      "+test=registers",
      "+test=random +seed=5",
      "+test=scan_reset",
      "+test=arvalid_reset",
      "+test=register_reset_drop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vru_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "vru_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vru/config.tcl",
    "sdc": [
      "constraints/vru.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_indices_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
