# Sardine-AFD final database

set flow [file dirname [info script]]
source [file join $flow settings common.tcl]
source [file join $flow settings finish.tcl]
source [file join $flow session.tcl]
set out $env(STAGE_DIR)

# Read the routed block in every mode and corner
set ::clock_tree_built 1
read_scenes $env(STAGE_INPUT)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the layout
check_placement -verbose
detailed_route -check_only -output_drc $out/drc.rpt
set stream [open $out/drc.rpt]
set router_markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "finish: $router_markers router markers"
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
puts "finish: $antenna_nets nets break the antenna rules"

# Count the instances without physical-only cells, and the spares apart
set count 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    incr count
  }
}
puts [format "finish: %d instances with the macros and without physical-only cells or spares, %d spare cells (%.2f%%)" \
  $count $spares [expr {100.0 * $spares / ($count + $spares)}]]

# Save the database, the DEF and the netlist
# Extraction drops the router's patches, so everything is written ahead of it.
write_db $out/afd.odb
write_def $out/afd.def
write_verilog $out/afd.v
write_verilog -include_pwr_gnd $out/afd_power.v
puts "finish: written $out/afd.odb, afd.def and afd.v"

# Extract each corner and time its scenes on the result
dict for {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $out/afd_$corner.spef
  puts "finish: written $out/afd_$corner.spef"
}
foreach corner {ss ff} {
  foreach mode {acq mon shift} {
    read_spef -corner ${mode}_$corner $out/afd_$corner.spef
  }
}
read_spef -corner electrical_ss $out/afd_ss.spef
report_scenes finish

# Report paths, limits and clocks of each mode
foreach mode {acq mon shift} {
  set scenes [list ${mode}_ss ${mode}_ff]
  set report $out/timing-$mode.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 -scenes $scenes > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 -scenes $scenes >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scenes >> $report
  foreach corner {ss ff} {
    report_clock_skew -scenes ${mode}_$corner >> $report
  }
}
foreach mode {acq mon} {
  set_mode $mode
  report_clock_latency -clock det_clk -scenes ${mode}_ss > $out/latency-$mode.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes electrical_ss > $out/electrical.rpt

# Report the clock gating check at each leg gate of the clock mux
# The enable flops are clocked on the leg's falling edge through delay cells, and their output must settle at the
# gate's enable pin while the leg is low.
set stream [open $out/leg-gating.rpt w]
close $stream
foreach {mode gate} {acq u_clocks.u_det_mux.u_gate_pll mon u_clocks.u_det_mux.u_gate_xtal} {
  set_mode $mode
  foreach corner {ss ff} {
    report_checks -to [get_pins $gate/B] -path_delay min_max -digits 3 -scenes ${mode}_$corner >> $out/leg-gating.rpt
  }
}

# Report each scan lockup latch against the flop that launches into it
# A latch on its launching clock opens half a cycle after the launch, so the report shows both clock arrivals and
# any time borrowed, in every mode at the slow corner.
set stream [open $out/lockup-latches.rpt w]
close $stream
foreach mode {acq mon shift} {
  set_mode $mode
  foreach latch [get_cells scan_lockup_*] {
    report_checks -to [get_pins [get_full_name $latch]/D] -path_delay max -format full_clock_expanded -digits 3 \
      -scenes ${mode}_ss >> $out/lockup-latches.rpt
  }
}
set_mode acq
report_design_area
