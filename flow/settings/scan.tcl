# Scan settings

set scan_first_place_density 0.60

# Chain ends
# A chain ends on the det_clk tree, never on a synchronizer stage or a clock mux
# enable.
set scan_end_root *u_det_tmux*
set scan_end_exclude {stage_q\[|_en_q\[}
