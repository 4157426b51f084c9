{
  "top": "malbork_csf",
  "files": [
    "rtl/csf_pkg.sv",
    "rtl/csf_reset_sync.sv",
    "rtl/csf_clock_gate.sv",
    "rtl/csf_sram_256x64.sv",
    "rtl/csf_axi_config.sv",
    "rtl/csf_request_port.sv",
    "rtl/csf_face_select.sv",
    "rtl/csf_reciprocal.sv",
    "rtl/csf_project.sv",
    "rtl/csf_front_gates.sv",
    "rtl/csf_front_end.sv",
    "rtl/csf_cube_pkg.sv",
    "rtl/csf_tap_generator.sv",
    "rtl/csf_pass_sequencer.sv",
    "rtl/csf_tile_tags.sv",
    "rtl/csf_bank.sv",
    "rtl/csf_crossbar.sv",
    "rtl/csf_compare_reduce.sv",
    "rtl/csf_result_port.sv",
    "rtl/malbork_csf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csf_tb",
    "files": [
      "tb/csf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=misses",
      "+test=invalidate",
      "+test=invalidate_stream",
      "+test=descriptors",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=backpressure",
      "+test=special",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_interval_to_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CSF_TAP_LANES=16"
  ]
}
