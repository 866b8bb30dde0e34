# Placement settings

set place_density 0.60
set place_overflow 0.10
set place_seed 1
set place_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0}

# Spare cells
# A group holds what a metal-only change most often needs: both polarities of the two-input gates and the inverter
# (the strong buffer serves as the plain one), an AND-OR, an OR-AND, an XOR, a 2:1 mux and two hold delay cells.
set spare_logic_cells {
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__and2_2
  sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__or2_2 sky130_fd_sc_hd__a21o_2 sky130_fd_sc_hd__o21a_2
  sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_gate_master sky130_fd_sc_hd__sdlclkp_2
set spare_flop_master sky130_fd_sc_hd__sdfrtp_1
set spare_flops_per_gate 2

# Reach from every register, Manhattan, to a whole logic group and to two spare flops of its clock
set spare_logic_reach 150.0
set spare_flop_reach 200.0
set spare_plan_margin 15.0
set spare_spot_pitch 15.0
set spare_spot_margin 2.0
# Reach that a register must keep, less this (um), to another group when a redundant group is removed
set spare_prune_margin 5.0

# Clock domains by their muxes; spare gates hang on the first one's output
set spare_clock_roots {
  det_clk {u_clocks.u_det_tmux.u_nand_out u_clocks.u_pll_tmux.u_nand_out u_clocks.u_xtal_tmux.u_nand_out}
  smp_clk {u_clocks.u_smp_tmux.u_nand_out}
  axi_clk {u_clocks.u_axi_tmux.u_nand_out}
}
set spare_clock_pin Y

# Keep-outs besides the blockages and regions: macro halos, and the middle of each channel between macros, where the
# tree's trunks run
set spare_macro_margin 12.0
set spare_channel_limit 250.0
set spare_channel_band 40.0
