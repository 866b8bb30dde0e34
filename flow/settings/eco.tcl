# ECO settings

set eco_setup_margin 0.02
set eco_hold_margin 0.05
