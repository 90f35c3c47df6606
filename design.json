{
  "top": "japura_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_block_ctrl.sv",
    "rtl/eq_booth_encode.sv",
    "rtl/eq_booth_sum.sv",
    "rtl/eq_buffer.sv",
    "rtl/eq_carrier.sv",
    "rtl/eq_chunk_multiplier.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_cm_error.sv",
    "rtl/eq_correlator.sv",
    "rtl/eq_divider.sv",
    "rtl/eq_filter.sv",
    "rtl/eq_filter_lane.sv",
    "rtl/eq_out.sv",
    "rtl/eq_reg_port.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_sample_in.sv",
    "rtl/eq_sine_table.sv",
    "rtl/eq_solver.sv",
    "rtl/eq_squarer.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_sram_64x28.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_tap_store.sv",
    "rtl/eq_twiddle_rom.sv",
    "rtl/japura_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "japura_eq_tb",
    "files": [
      "tb/japura_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 38,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r1_carrier",
      "+test=r2_order_a",
      "+test=r2_order_b",
      "+test=r3_search_a",
      "+test=r3_search_b",
      "+test=r4_slot",
      "+test=r7_core_reset",
      "+test=r8_first_path",
      "+test=r11_lock",
      "+test=overload",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/japura_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/japura_eq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
