{
  "top": "filter_case",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_booth_encode.sv",
    "rtl/eq_booth_sum.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_filter_lane.sv",
    "rtl/eq_cm_error.sv",
    "rtl/eq_filter.sv",
    "tests/cases/rtl_check_filter/filter_case.sv"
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
    "config": "tests/cases/rtl_check_filter/flow.mk",
    "sdc": [
      "tests/cases/rtl_check_filter/filter_case.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
