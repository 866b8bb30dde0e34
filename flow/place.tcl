# Sardine-AFD placement

source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
set out $env(STAGE_DIR)

# Read the scan database and the acquisition constraints
read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $env(STAGE_INPUT)
read_sdc $env(SDC_ACQ)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# Measure the starting utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "place: starting utilization %.2f%% (cells, taps and macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * $used_area / $core_area}] $used_area $core_area]

# Place for timing
# Scan chains and the scan_en tree were built on the first placement, so this
# one starts from it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -skip_initial_place -density $place_density \
  -overflow $place_overflow -random_seed $place_seed
estimate_parasitics -placement

# Repair slew, load and fanout, then legalize
repair_design
detailed_placement
check_placement -verbose
report_design_area

# Count instances without physical-only cells
set count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
    continue
  }
  incr count
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
puts [format "place: %d instances with the macros and without physical-only cells, %.0f um2 of standard cells" $count $cell_area]

# Save before the congestion probe
write_db $out/afd.odb
write_def $out/afd.def
write_verilog $out/afd.v
puts "place: written $out/afd.odb"

# Probe congestion with a global route that is not kept
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
puts "place: congestion report $out/congestion.rpt"
