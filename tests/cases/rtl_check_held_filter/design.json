{
  "top": "held_filter",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_booth_encode.sv",
    "rtl/eq_booth_sum.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_filter_lane.sv",
    "rtl/eq_cm_error.sv",
    "rtl/eq_filter.sv",
    "tests/cases/rtl_check_held_filter/held_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": null,
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tests/cases/rtl_check_held_filter/flow.mk",
    "sdc": [
      "tests/cases/rtl_check_held_filter/held_filter.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
