{
  "top": "mamey_tex",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/texel_input.sv",
    "rtl/chroma_upsampler.sv",
    "rtl/color_matrix.sv",
    "rtl/lattice_bank.sv",
    "rtl/vertex_switch.sv",
    "rtl/lattice_gather.sv",
    "rtl/tetrahedral_interpolator.sv",
    "rtl/bilinear_filter.sv",
    "rtl/sample_output.sv",
    "rtl/ring_node.sv",
    "rtl/core_registers.sv",
    "rtl/mamey_tex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mamey_tex_tb",
    "files": [
      "tb/mamey_tex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=extremes",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=withdrawn +core_period_ns=40"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mamey_tex_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A VLSI Implementation of Color Gamut Mapping Method for Real-Time Display Quality Enhancement"
    ]
  }
}
