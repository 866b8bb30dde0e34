# Sardine-AFD scan shift mode

source /opt/signoff/sdc.tcl
set constraints [file dirname [file normalize [info script]]]

# Create the scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

# Hold the test muxes on scan_clk
# test_mode is static in shift and puts scan_clk on every clock leg, det_clk included, whatever the mux enables hold.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays high for the whole shift, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]

# Set uncertainty
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

source $constraints/electrical.sdc

# Ports on scan_clk
# The tester drives and strobes every clocked port on scan_clk and is given 10 ns of the 50 ns period on each side.
# The functional ports are timed too, though only the chain ports carry data while shifting.
set tester_inputs [get_ports {scan_in[*] smp_data[*] smp_valid[*]}]
set tester_inputs [concat $tester_inputs [get_ports -filter "direction == input" s_axi_*]]
set tester_outputs [get_ports {scan_out[*] dec_*}]
set tester_outputs [concat $tester_outputs [get_ports -filter "direction == output" s_axi_*]]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_outputs

# South asynchronous inputs
# clk_sel and the resets keep their bound in shift, where the reset synchronizers are bypassed and each reset pin
# reaches its registers directly. They have no hold check.
set async_inputs [get_ports {clk_sel det_rst_n smp_rst_n axi_rst_n}]
set_max_delay 12.345 -ignore_clock_latency -from $async_inputs
# Take the hold check off the asynchronous inputs
set_false_path -hold -from $async_inputs
