# Japura-EQ functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off in functional timing. The flow leaves scan_en free
# (FLOW_SCAN_ENABLE_FREE), so that its repair also sees the shift paths.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Samples from the channelizer
set core_arrival [at_mean_arrival clk]
set sample_inputs [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
set_input_delay {*}$core_arrival -max 380 $sample_inputs
set_input_delay {*}$core_arrival -min 0 $sample_inputs

# Samples to the detector
set sample_outputs [get_ports {out_valid out_chan[*] out_block_start out_i[*] out_q[*]}]
set_output_delay {*}$core_arrival -max 425 $sample_outputs
set_output_delay {*}$core_arrival -min 0 $sample_outputs

# Core reset and scan, at 40% of the core period
set core_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max 377.2 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 377.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# Register port
set port_arrival [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_arrival -max 4000 $port_inputs
set_input_delay {*}$port_arrival -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_arrival -max 4000 $port_outputs
set_output_delay {*}$port_arrival -min 0 $port_outputs

# Reset pins
# Each reset pin is asynchronous and drives only the D pin of its
# synchronizer's first stage, a plain flop that feeds nothing but the second
# stage. Bound rst_n to one core period, so that the first stage samples a
# change of the pin within two clk edges. Drop its hold check, because a
# sample taken one edge early or late only moves the reset by one cycle.
# The synchronizer's output reaches the core flops as an ordinary clk path.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound reg_rst_n to one register port period, and drop its hold check, for
# the same reasons in reg_clk.
set_max_delay 8000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port handshake into the core
set request_sync [get_cells -hierarchical {*u_req_sync.meta*}]

# Bound the request level to one core period into its synchronizer.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Bound every other path from reg_clk into the core to two core periods.
# These carry only the captured direction, address and data, which change
# with the request level and are used no earlier than two clk edges after
# the synchronizer's first stage samples it.
set_max_delay 1886 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Handshake back to the register port
set acknowledge_sync [get_cells -hierarchical {*u_ack_sync.meta*}]

# Bound the acknowledge level to one core period into its synchronizer.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Bound every other path from the core into reg_clk to one core period.
# These carry only the read data, which the core holds from before it
# raises the acknowledge until the request falls.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# In the flow alone scan_en is free, and its paths are shift paths, which
# the shift mode times at 10 ns and the functional mode holds at 0. Bound
# them at 40% of the shift period, because the functional bound would count
# clk's tree latency, carried by scan_en's input delay, into them once the
# tree is built, and would have the flow size the scan_en tree for 943 ps.
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
}
