{
  "top": "vru_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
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
    "top": "vru_slice_tb",
    "files": [
      "tb/vru_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hash_banks=4",
      "+test=distinct +hash_banks=4",
      "+test=allnew +hash_banks=4",
      "+test=reuse_conflict +hash_banks=4",
      "+test=random +seed=2 +hash_banks=4",
      "+test=reset_mid +seed=3 +hash_banks=4",
      "+test=reset_min +seed=4 +hash_banks=4",
      "+test=entries +hash_banks=4",
      "+test=groups +seed=6 +hash_banks=4",
      "+test=reset_idle +seed=7 +hash_banks=4",
      "+test=release_order +hash_banks=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vru_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vru_slice/config.tcl",
    "sdc": [
      "constraints/vru_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
