# Test clock tree on a placed block

# Read the placed block
set platform $env(FLOW_HOME)/platforms/sky130hd
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}
read_def $env(PLACED_DEF)
puts "tree: placed block read"

# Build the tree in acquisition
read_sdc $env(SDC_ACQ)
source $platform/setRC.tcl
set_wire_rc -clock -layer met3
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
puts "tree: built"

# Legalize the buffers and write the block
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
write_def $env(TREE_DEF)
puts "tree: written $env(TREE_DEF)"
