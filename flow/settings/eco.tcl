# ECO settings

set eco_setup_margin 0.02
set eco_hold_margin 0.05

# det_clk leaves whose routed sinks arrive earlier than this at ss in acquisition get a pad driver
set det_clk_leaf_floor 3.10

# Tie cell for the loads that stood behind buffered tie nets
set tie_cell sky130_fd_sc_hd__conb_1

# Buffer that takes a macro input off its net when the DEF-based antenna check fails the pin
set antenna_macro_buffer sky130_fd_sc_hd__buf_2
