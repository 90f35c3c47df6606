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

# Register port handshake
# While shifting, every scan flop takes SI and the synchronizer first stages
# stay outside the chains, so the handshake's crossings carry nothing. They
# keep their functional bounds at the shift period.
set acknowledge_sync [get_cells -hierarchical {*u_ack_sync.meta*}]
set read_hold [get_cells -hierarchical {*u_regs.rdata_hold*}]

# Bound every path from reg_clk into the core, the request level and the
# captured direction, address and data.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Bound the acknowledge level into its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Bound the read data into the register port. The chain's own crossing into
# reg_clk passes the lockup latch and stays timed.
set_max_delay 10000 -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
