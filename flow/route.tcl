# Sardine-AFD routing

set flow [file dirname [info script]]
source [file join $flow settings common.tcl]
source [file join $flow settings cts.tcl]
source [file join $flow settings route.tcl]
source [file join $flow session.tcl]
set out $env(STAGE_DIR)

# Read the tree in every mode and corner
set ::clock_tree_built 1
read_scenes $env(STAGE_INPUT)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $cts_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Keep the long nets of the det_clk tree apart from their neighbours
# The tree stage prices a wire by its layer's own capacitance. Routed in the crowded channels between the macros,
# long tree nets took on more than that (run s15: det_tree_chain_27_clk 0.120 pF of wire estimated, 0.193 pF
# routed), which made the sinks at the end of the gates' trunk late by up to 0.22 ns. At double spacing on the
# clock layers they take on less coupling, so routing moves taps earlier rather than later; the ECO pads the early
# ones, and nothing after the tree stage mends late ones.
source [file join $flow clock_tree.tcl]
lassign [split $det_clk_root /] root_name root_term
create_ndr -name $det_clk_ndr -spacing [list [string map {- :} $clock_layers] $det_clk_ndr_spacing]
set spaced 0
foreach net [tree_long_nets [[$block findInst $root_name] findITerm $root_term] $det_clk_ndr_span] {
  assign_ndr -ndr $det_clk_ndr -net [$net getName]
  incr spaced
}
puts "route: $spaced det_clk nets of $det_clk_ndr_span um or more routed at $det_clk_ndr_spacing spacing"

# Route globally
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes route-global

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion-repaired.rpt
estimate_parasitics -global_routing
report_scenes route-repaired

# Repair antennas on the global routes
# Diodes go in with a margin below the rule, since detailed routing lengthens some nets.
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
write_db $out/global.odb

# Stop before detailed routing when setup between registers is far off
# Paths from and to ports are left out of this test, because their budgets are set by the constraints alone.
set worst inf
foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -sort_by_slack \
  -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
puts [format "route: worst setup slack between registers %.3f ns" $worst]
foreach mode {acq mon shift} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    -scenes [list ${mode}_ss ${mode}_ff] > $out/timing-global-$mode.rpt
}
if {$worst < $route_setup_floor} {
  error [format "route: setup slack %.3f ns at global route is below %.2f ns, so detailed routing is not started" \
    $worst $route_setup_floor]
}

# Fill the rows with decap before detailed routing
# Decap placed after routing can break spacing to the wires, so it goes in now. Plain fill closes the gaps that no
# decap fits, and is taken out again wherever antenna diodes need room.
filler_placement [concat $decap_cells $fill_cells]
clear_tie_sides $decap_cells $fill_cells
global_connect

# Route in detail
# Router options that belong to the tools come from DETAILED_ROUTE_ARGS.
set route_args [expr {[info exists env(DETAILED_ROUTE_ARGS)] ? $env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_args

# Repair antennas left by the detailed route
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $out/antenna-$round.rpt]
  puts "route: antenna round $round, $violations nets in violation"
  if {$violations == 0} {
    break
  }
  remove_fillers
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_placement
  filler_placement $fill_cells
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  global_connect
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_args
}

check_placement -verbose

# Save the stage
write_db $out/afd.odb
write_def $out/afd.def
puts "route: written $out/afd.odb"
