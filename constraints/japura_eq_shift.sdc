# Japura-EQ scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
# The tester drives both clocks in phase while shifting, and the chains
# cross between them through lockup latches, so the two are timed together.
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold every chain in shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM macros to 10%, because their Liberty
# gives a typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Core ports, at 40% of the shift period
set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_en scan_in[*] in_valid in_chan[*] in_i[*] in_q[*]}]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set core_outputs [get_ports {scan_out[*] out_valid out_chan[*] out_block_start out_i[*] out_q[*]}]
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Register port, at 40% of the shift period
set port_arrival [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_arrival -max 4000 $port_inputs
set_input_delay {*}$port_arrival -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_arrival -max 4000 $port_outputs
set_output_delay {*}$port_arrival -min 0 $port_outputs

# Reset pins
# The tester holds both reset pins high while shifting. Each drives only the
# first stage of its synchronizer, which stays outside the chains. Bound
# rst_n to one shift period, and drop the hold check of this asynchronous pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound reg_rst_n alike.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between the clocks
# The tester drives clk and reg_clk in phase while shifting, so every path
# between them is timed as within one clock, but for the hold checks below.
# Chain 7 crosses from reg_clk into clk through scan_lockup_latch, which
# opens on the falling edge of reg_clk, and stays timed for setup and hold.

# Synchronizer first stages
# These stay outside the chains and sample the other clock's handshake
# level, which nothing uses while shifting. Their hold would rest on the
# skew between the two trees, which the flow does not balance, so it is not
# checked.
set request_sync [get_cells -hierarchical {*u_req_sync.meta*}]
set acknowledge_sync [get_cells -hierarchical {*u_ack_sync.meta*}]
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Functional inputs behind the register port
# With scan_en at 1 every scan flop loads SI, so the captured request on the
# register file's D pins and the read data on the port's D pins are never
# loaded while shifting. Their hold is not checked, since it too would rest
# on the skew between the trees.
set register_file_data [get_pins -of_objects [get_cells {u_regs.*}] -filter "lib_pin_name == D"]
set port_data [get_pins -of_objects [get_cells {u_reg_port.*}] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks reg_clk] -to $register_file_data
set_false_path -hold -from [get_clocks clk] -to $port_data
