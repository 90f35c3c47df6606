# Filter case synthesis

export DESIGN_NAME = filter_idle
export DESIGN_NICKNAME = filter_idle
export PLATFORM = asap7
export VERILOG_FILES = rtl/eq_pkg.sv rtl/eq_booth_encode.sv rtl/eq_booth_sum.sv \
  rtl/eq_clock_gate.sv rtl/eq_filter_lane.sv rtl/eq_cm_error.sv rtl/eq_filter.sv \
  tests/cases/rtl_check_idle_filter/filter_idle.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = tests/cases/rtl_check_idle_filter/filter_idle.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_SCRIPT = flow/synth.tcl
