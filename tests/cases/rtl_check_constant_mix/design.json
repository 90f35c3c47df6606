{
  "top": "constant_mix",
  "files": [
    "rtl/eq_booth_encode.sv",
    "rtl/eq_booth_sum.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_filter_lane.sv",
    "tests/cases/rtl_check_constant_mix/constant_mix.sv"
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
    "config": "tests/cases/rtl_check_constant_mix/flow.mk",
    "sdc": [
      "tests/cases/rtl_check_constant_mix/constant_mix.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
