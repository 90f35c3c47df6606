# Bad input for scripts/check_shift_exceptions.tcl: a hold exception on the
# register file's scan inputs (SI), which carry the chain while shifting.
# Read after the shift-mode constraints, it must make the proof fail.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [get_cells {u_regs.*}] -filter "lib_pin_name == SI"]
