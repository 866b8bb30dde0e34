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
# The tree is built to the middle of the window.
set det_clk_root u_clocks.u_det_tmux.u_nand_out/Y
set det_clk_window {3.06 3.54}
set det_clk_delay_limit 8

# Band round the middle of the window for every tap's sinks at the tree stage
# Routing moves most leaves by a few tens of ps either way, and the ECO pads the ones that fall below its floor.
# The sinks of the gates on the gates' shared trunk routed 0.07 to 0.14 ns later than the tree stage gave (runs
# s21 and the spare-cell trials), and up to 0.25 ns later in the layout of the burst-end change, so their band ends
# this much lower.
set det_clk_band 0.17
set det_clk_hub_margin 0.20

# Leaves whose earliest sink lies less than this above the window's bottom get a pad driver at the tree stage
set det_clk_leaf_margin 0.04
set det_clk_feed_buffer sky130_fd_sc_hd__clkbuf_16
set det_clk_feed_rounds 4

# Farthest a feed buffer may stand from its tap (um)
set det_clk_feed_reach 1700

# det_clk legs, by row above the clock pins: the PLL leg's cell, the crystal leg's cell, and the shared cell
set det_clk_leg_rows {
  u_clocks.u_pll_tmux.u_nand_func u_clocks.u_xtal_tmux.u_nand_func {}
  u_clocks.u_pll_tmux.u_nand_out u_clocks.u_xtal_tmux.u_nand_out {}
  u_clocks.u_det_mux.u_gate_pll u_clocks.u_det_mux.u_gate_xtal {}
  {} {} u_clocks.u_det_mux.u_nand_out
  {} {} u_clocks.u_det_tmux.u_nand_func
  {} {} u_clocks.u_det_tmux.u_nand_out
}
set det_clk_leg_offset 4.6

# Acquisition and monitor must reach the det_clk root within this; the earlier leg's gate steps away from its
# neighbours until they do
set det_clk_leg_tolerance 0.005
set det_clk_leg_step 4
set det_clk_leg_steps 24

# Leg enable flops, clocked this much before the det_clk regions in acq, which puts them near the mean in shift
set leg_enable_early 0.2
set leg_enable_buffer sky130_fd_sc_hd__clkbuf_2

# Clock roots left to the tree builder
set cts_builder_roots {u_clocks.u_smp_tmux.u_nand_out/Y u_clocks.u_axi_tmux.u_nand_out/Y}

# Builder trees whose registers outside the clock gates are delayed to the gated branches, by their root pins
set cts_balanced_trees {
  axi_clk u_clocks.u_axi_tmux.u_nand_out/Y
}
set cts_balance_tolerance 0.15
set cts_balance_buffer sky130_fd_sc_hd__clkbuf_4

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

# det_clk tree built by query
set tree_leaf_master sky130_fd_sc_hd__clkbuf_16
set tree_leaf_count 30
set tree_leaf_span 150
set tree_tap_master sky130_fd_sc_hd__clkbuf_16
set tree_gate_leaves 3
set tree_gate_wire 300
set tree_sram_gate_reach 50
set tree_sram_far_gate sky130_fd_sc_hd__sdlclkp_4
set tree_hub_gate sky130_fd_sc_hd__sdlclkp_4
set tree_trunk_gate sky130_fd_sc_hd__sdlclkp_4
set tree_spare_gates spare_*_gate
set tree_region_count 24
set tree_region_span 1000
# A one-level gate of 50 registers sits 0.9 to 1.0 ns above them, 0.2 ns more than the shared trunk's other gates
set tree_trunk_gate_sinks 50
# Gates with at least this many registers over a spread wider than this (um, width plus height) are split in two
set tree_gate_split_sinks 500
set tree_gate_split_spread 1000
# Each half with 50 registers or more is split again at a gap wider than this (um)
set tree_gate_split_gap 150
set tree_trunk_gate_wire 1000
set tree_main_roots 3
set tree_gate_region_count 8
set tree_gate_region_span 600
set tree_macro_halo 10
set tree_trunk_master sky130_fd_sc_hd__clkbuf_16
set tree_spine_master sky130_fd_sc_hd__clkinv_16
set tree_spine_pitch 650
set tree_grow_wire 900
set tree_grow_reach 400
set tree_grow_count 8
set tree_gate_grow_count 6
set tree_gate_grow_wire 2000
set tree_gate_grow_fanout 5
set tree_grow_fanout 4
set tree_pad_driver sky130_fd_sc_hd__clkbuf_8
set tree_pad_driver_step 0.17
set tree_delay_cells {
  0.83 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.45 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.30 sky130_fd_sc_hd__clkdlybuf4s15_2
  0.14 sky130_fd_sc_hd__clkbuf_2
}
