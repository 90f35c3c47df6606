# Held filter case synthesis

export DESIGN_NAME = held_filter
export DESIGN_NICKNAME = held_filter
export PLATFORM = asap7
export VERILOG_FILES = rtl/eq_pkg.sv rtl/eq_booth_encode.sv rtl/eq_booth_sum.sv \
  rtl/eq_clock_gate.sv rtl/eq_filter_lane.sv rtl/eq_cm_error.sv rtl/eq_filter.sv \
  tests/cases/rtl_check_held_filter/held_filter.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = tests/cases/rtl_check_held_filter/held_filter.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_SCRIPT = flow/synth.tcl
