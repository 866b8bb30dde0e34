# Placement settings

set place_density 0.60
set place_overflow 0.10
set place_seed 1
set place_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0}
