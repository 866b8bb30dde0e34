# Power grid settings

set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 55.2
set strap_met4_offset 13.8
set strap_met5_width 1.6
set strap_met5_pitch 55.2
set strap_met5_offset 13.8
set macro_grid_halo 2.0
