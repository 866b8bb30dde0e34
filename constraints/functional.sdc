# Sardine-AFD ports and crossings in acquisition and monitor

# Bound one clock crossing
# The two clocks are asynchronous, so the path keeps a bound and loses its hold check. The bound is 12.345 ns, the
# shortest functional period, which keeps a Gray pointer or a handshake within one cycle of the faster side.
proc bound_crossing {launch capture} {
  # Bound the crossing from launch to capture
  set_max_delay 12.345 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Take the hold check off the same crossing
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# West samples on smp_clk
set west_inputs [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}[at_mean_arrival smp_clk] -max 17.0 $west_inputs
set_input_delay {*}[at_mean_arrival smp_clk] -min 0.0 $west_inputs

# East decoder controls on det_clk
set east_outputs [get_ports {dec_format[*] dec_locked[*] dec_line_lock_en[*] dec_burst_lock_en[*]}]
set_output_delay {*}[at_mean_arrival det_clk] -max 5.6 $east_outputs
set_output_delay {*}[at_mean_arrival det_clk] -min 0.0 $east_outputs

# North AXI4-Lite on axi_clk
set north_inputs [get_ports -filter "direction == input" s_axi_*]
set north_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 11.0 $north_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 $north_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 11.0 $north_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0.0 $north_outputs

# South asynchronous inputs
# clk_sel and the resets have no clock outside the block. Each reaches its synchronizers within one det_clk period
# of acquisition, and has no hold check.
set async_inputs [get_ports {clk_sel det_rst_n smp_rst_n axi_rst_n}]
set_max_delay 12.345 -ignore_clock_latency -from $async_inputs
# Take the hold check off the asynchronous inputs
set_false_path -hold -from $async_inputs

# Scan chain pins on det_clk
# The chain pins carry no data while scan_en is low, but every port keeps a clock. scan_out follows the last flop of
# its chain here, so it takes the budget of the east outputs.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival det_clk] -max 5.6 $scan_inputs
set_input_delay {*}[at_mean_arrival det_clk] -min 0.0 $scan_inputs
set_output_delay {*}[at_mean_arrival det_clk] -max 5.6 $scan_outputs
set_output_delay {*}[at_mean_arrival det_clk] -min 0.0 $scan_outputs

# Hold the chain inputs low
# With scan_en at 0 a chain input reaches no register, so it is set constant here. The first flops of chains 0 and 1
# are the clock mux enables, which take the falling edge of a leg clock and would otherwise be timed against det_clk.
set_case_analysis 0 $scan_inputs

# Bound the sample FIFO crossings
# smp_clk is asynchronous to det_clk. Gray pointers, reset requests and acknowledges cross in both directions.
bound_crossing smp_clk det_clk
bound_crossing det_clk smp_clk

# Bound the AXI request crossing
# axi_clk is asynchronous to det_clk. The request and acknowledge cross in both directions.
bound_crossing axi_clk det_clk
bound_crossing det_clk axi_clk
