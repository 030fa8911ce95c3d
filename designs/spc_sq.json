{
  "top": "spc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_model.sv",
      "tb/spc_tb_protocol.sv",
      "tb/spc_tb.sv",
      "tb/models/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=hints",
      "+test=uploads",
      "+test=window",
      "+test=pinning",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=stress +seed=2",
      "+test=uploads +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/spc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/spc_func.sdc"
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
