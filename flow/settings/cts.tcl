# Clock tree settings

# Cells kept out of the tree and repairs
set cts_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0}

# Tree cells
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 48
set cts_cluster_diameter 120

# Clocks that get one buffer at their port in place of a tree
set cts_port_buffered_clocks {scan_clk}

# Leg gates and the enable flops that must be clocked straight from their leg
set cts_leg_enables {
  u_clocks.u_det_mux.u_gate_pll u_clocks.u_det_mux.pll_en_q
  u_clocks.u_det_mux.u_gate_xtal u_clocks.u_det_mux.xtal_en_q
}

# Clock ports that drive their test mux without a root buffer
set cts_direct_ports {pll_clk xtal_clk}

# det_clk insertion delay at ss_100C_1v60, from the source pins through the mux
set det_clk_root u_clocks.u_det_tmux.u_nand_out/Y
set det_clk_window {3.0 3.6}
set det_clk_target 3.3
set det_clk_delay_master sky130_fd_sc_hd__clkdlybuf4s25_2
set det_clk_delay_limit 8

# Trees matched to the det_clk tree for shift, by their root pins
set shift_matched_trees {
  smp_clk u_clocks.u_smp_tmux.u_nand_out/Y
  axi_clk u_clocks.u_axi_tmux.u_nand_out/Y
}
set shift_match_tolerance 0.3
set shift_delay_master sky130_fd_sc_hd__clkdlybuf4s50_2

# Clock muxes against the clock pins
set clock_mux_reach 80.0

# Repair after the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.10
