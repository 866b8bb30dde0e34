# Floorplan settings

# Outline
set die_aspect 1.5
set start_utilization 0.46
set core_margin 5.0

# Keep the outline of the RTL freeze
# Later RTL changes leave the die as it was derived then, so the starting utilization moves a little instead.
set frozen_die_width 1886.29

# Macros
set macro_halo 10.0
set edge_strip 20.0
set row_min_width 14.0
set macro_grid_pitch 6.9
set macro_top_offset 0.8
set level_macro_gap 120.0
set event_macro_gap 200.0

# Channels
set channel_mouth_depth 40.0
set channel_mouth_limit 250.0

# Taps
set tap_distance 14.0

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set north_pin_span 420.0
set south_pin_span 300.0
set clock_pin_pitch 2.76

# Histogram controllers
set controller_density 0.45
set controller_data_depth 40.0
set controller_margin 10.0

# Clock muxes
set clock_region_width 120.0
set clock_region_height 40.0
