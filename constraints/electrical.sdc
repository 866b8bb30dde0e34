# Sardine-AFD derates, drivers and loads

# Derate cells and nets
# Every cell and net is derated by 5% early and late for on-chip variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays carry 10% and their setup checks grow by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells */sky130_sram_*]

# Drive the inputs and load the outputs
# Neighbouring blocks on the chip drive every input, clocks included, through a buf_4.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# 20 fF stands for a short route at the chip level and the input of the receiving cell.
set_load 0.020 [all_outputs]

# Limit slew
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so every pin, those included, is held to
# 0.75 ns instead, half the standard cells' own limit.
set_max_transition 0.75 [current_design]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
