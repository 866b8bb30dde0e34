# Settings shared by every stage

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set signal_layers met1-met4
set clock_layers met3-met4

# Scan structure, which the floorplan sizes for
set scan_chain_count 8
set scan_en_fanout 24
set scan_buffer_master sky130_fd_sc_hd__buf_4
set lockup_master sky130_fd_sc_hd__dlxtn_1
