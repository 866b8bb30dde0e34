# Sardine-AFD synthesis

set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# Read libraries
read_liberty $env(LIB_SLOW)
foreach lib $env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) {
  read_lef $lef
}

# Leave room for the clock tree and routing
# Paths between registers are built 15% longer than the constraints' derate
# asks, so that skew and detour after placement find slack to spend. At 5%
# the correlators' multiplier and accumulator paths kept their margin in
# acquisition only where repair happened to resize the whole block (run s14).
set_layout_estimate -figures {derate 0.15}

# Bar cells without a scan twin or a use here
set_dont_use $env(DONT_USE)

# Keep every register as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $env(TOP) -parameter CH_PAR=$env(CH_PAR) {*}$env(RTL_FILES)
link_design
read_sdc -read_dir $env(SDC_DIR) $env(SDC_SYNTH)

# Keep the hand-placed clock and mux cells
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
puts "synth: [llength $kit_cells] kit cells instantiated in the RTL kept"
set_dont_touch $kit_cells
set kept [open $out/kept_cells.txt w]
foreach cell $kit_cells {
  puts $kept [get_full_name $cell]
}
close $kept

# Build
file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/afd.v
puts "synth: netlist written to $out/afd.v"
