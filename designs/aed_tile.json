{
  "top": "aed_tile",
  "files": [
    "rtl/aed_pkg.sv",
    "rtl/aed_layers_pkg.sv",
    "rtl/aed_clock_gate.sv",
    "rtl/aed_tile_input.sv",
    "rtl/aed_tile_control.sv",
    "rtl/aed_layer_state.sv",
    "rtl/aed_shifter.sv",
    "rtl/aed_posterior_file.sv",
    "rtl/aed_message_ring.sv",
    "rtl/aed_read_network.sv",
    "rtl/aed_check_unit.sv",
    "rtl/aed_finish.sv",
    "rtl/aed_tile.sv"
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
    "top": "aed_tile_tb",
    "files": [
      "tb/aed_tile_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=gaps +verilator+quiet",
      "+test=consistency +verilator+quiet",
      "+test=shifts +verilator+quiet",
      "+test=priors +verilator+quiet",
      "+test=busy +verilator+quiet",
      "+test=reset +verilator+quiet",
      "+test=reset_hold +verilator+quiet",
      "+test=idle +verilator+quiet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aed_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/aed_tile.sdc"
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
