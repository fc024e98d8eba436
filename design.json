{
  "top": "taupo_dtm",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_taupo_dtm",
    "files": [
      "tb/tb_taupo_dtm.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=weighted",
      "+test=layered",
      "+test=backpressure",
      "+test=frame_params",
      "+test=reset",
      "+test=packets",
      "+test=stall_write",
      "+test=workload",
      "+test=corners",
      "+test=random",
      "+test=soak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtm_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Numerical function generators using bilinear interpolation",
      "Numeric function generators using decision diagrams",
      "A low-power unified arithmetic unit for handheld 3D graphics"
    ]
  }
}
