# Routing settings

# Global route capacity kept back on each layer
# met1 carries the rails and most pin access, so it keeps the most back.
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# Worst setup slack at global route below which detailed routing is not started
set route_setup_floor -0.30

# Repair on global routes
set route_setup_margin 0.03
set route_hold_margin 0.10

# Antennas
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_rounds 3

# Decap and fill
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# det_clk tree nets whose pins span this half-perimeter (um) or more, and their rule on the clock layers
set det_clk_ndr det_clk_spaced
set det_clk_ndr_span 200
set det_clk_ndr_spacing *2
