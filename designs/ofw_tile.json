{
  "top": "ofw_tile",
  "files": [
    "rtl/ofw_pkg.sv",
    "rtl/ofw_clock_gate.sv",
    "rtl/ofw_sad_lane.sv",
    "rtl/ofw_best_select.sv",
    "rtl/ofw_tile_align.sv",
    "rtl/ofw_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofw_tile/config.mk",
    "sdc": [
      "constraints/ofw_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
