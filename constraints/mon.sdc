# Sardine-AFD monitor mode

source /opt/signoff/sdc.tcl
set constraints [file dirname [file normalize [info script]]]
source $constraints/clock_pins.tcl

# Create source clocks
create_clock -name pll_clk -period 12.345 [get_ports pll_clk]
create_clock -name xtal_clk -period 37.037 [get_ports xtal_clk]
create_clock -name smp_clk -period 37.037 [get_ports smp_clk]
create_clock -name axi_clk -period 24.691 [get_ports axi_clk]

# Hold the test muxes on their functional inputs
# test_mode is static in the functional modes, so its value is set rather than timed.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside shift, so only functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]

# The engine runs from xtal_clk, so the PLL leg of the clock mux is held off at its gate's output.
# The hold stands on the leg gate's output, whose net feeds only the mux's output gate. Held at the gate's
# enable input, it also held whatever net the repairs shared with that pin, so a buffer placed by timing
# repair decided whether the leg enable's crossing into det_clk was seen at all.
set_case_analysis 1 [clock_pin u_clocks/u_det_mux/u_gate_pll/Y]

# Derive det_clk at the clock mux output
# det_clk is generated once, at the test mux after the glitch-free mux, so that every det_clk sink has one clock.
# It is combinational because otherwise the timer takes its latency through the leg enable register, from the
# wrong edge of the leg clock.
create_generated_clock -name det_clk -source [get_ports xtal_clk] -combinational \
  [clock_pin u_clocks/u_det_tmux/u_nand_out/Y]

# Set uncertainty
set_clock_uncertainty -setup 0.371 [get_clocks pll_clk]
set_clock_uncertainty -setup 1.112 [get_clocks {xtal_clk det_clk smp_clk}]
set_clock_uncertainty -setup 0.741 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

source $constraints/electrical.sdc
source $constraints/functional.sdc

# Bound the crossings of the mux legs
# pll_clk and xtal_clk are asynchronous while the PLL relocks, so the leg enables cross with a bound and no hold check.
bound_crossing pll_clk xtal_clk
bound_crossing xtal_clk pll_clk

# The PLL leg enable is synchronized into det_clk, which runs from the other leg here.
bound_crossing pll_clk det_clk
