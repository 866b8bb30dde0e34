# ECO settings

set eco_setup_margin 0.02
set eco_hold_margin 0.05

# det_clk leaves whose routed sinks arrive earlier than this at ss in acquisition get a pad driver
set det_clk_leaf_floor 3.06

# Register clock gates whose registers arrive later than this at ss in acquisition become sdlclkp_4
set det_clk_gate_ceiling 3.48

# Register clock gates at the end of an inverter chain whose registers arrive later than this at ss in acquisition,
# and no earlier than the leaf floor plus the room, are fed from above the chain's last inverter pair
set det_clk_gate_feed_ceiling 3.50
set det_clk_gate_feed_room 0.35
set det_clk_gate_feed_buffer sky130_fd_sc_hd__clkbuf_16
