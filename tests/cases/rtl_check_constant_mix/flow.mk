# Constant mix case synthesis

export DESIGN_NAME = constant_mix
export DESIGN_NICKNAME = constant_mix
export PLATFORM = asap7
export VERILOG_FILES = rtl/eq_booth_encode.sv rtl/eq_booth_sum.sv rtl/eq_clock_gate.sv \
  rtl/eq_filter_lane.sv tests/cases/rtl_check_constant_mix/constant_mix.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = tests/cases/rtl_check_constant_mix/constant_mix.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_SCRIPT = flow/synth.tcl
