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

# Add the spare cells
# Spots are chosen on the legal placement so that every register has a logic group and two spare flops of its
# clock within reach, and each cell takes the free sites nearest its spot. Registers that a crowded group leaves
# out of reach get spots of their own in a further round, planned to a shorter reach. Spare flops sit behind a clock gate of
# their own, tied off, whose clock pin is a sink of the tree. The logic and the ties are kept from repair; the flops
# and gates are not, since the tree moves their clock pins.
source [file join [file dirname [info script]] spares.tcl]
set keep_out [spare_keep_out $spare_macro_margin $spare_channel_limit $spare_channel_band]
set spots [spare_spots $keep_out $spare_spot_pitch $spare_spot_margin]
set registers [spare_registers $spare_clock_roots]
set unknown [llength [lsearch -all -exact -index 2 $registers {}]]
if {$unknown > 0} {
  error "place: $unknown registers of no known clock domain"
}
spare_free_rows $keep_out $spare_tie_master
set logic_points $registers
set flop_points $registers
set logic_groups 0
set flop_groups [dict create]
for {set round 0} {$round < 3 && [llength $logic_points] + [llength $flop_points] > 0} {incr round} {
  set logic_reach [expr {$spare_logic_reach - ($round + 1) * $spare_plan_margin}]
  set flop_reach [expr {$spare_flop_reach - ($round + 1) * $spare_plan_margin}]
  foreach spot [spare_cover $logic_points $spots $logic_reach] {
    lassign $spot x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    lassign [spare_tie_cell spare_logic${logic_groups}_tie $spare_tie_master $x $y] low high
    set index 0
    foreach master $spare_logic_cells {
      set inst [spare_place spare_logic${logic_groups}_$index $master $x $y 0]
      spare_tie $inst $low $high
      $inst setDoNotTouch 1
      incr index
    }
    incr logic_groups
  }
  dict for {domain roots} $spare_clock_roots {
    set clock_net [[[$block findInst [lindex $roots 0]] findITerm $spare_clock_pin] getNet]
    set points {}
    foreach register $flop_points {
      if {[lindex $register 2] eq $domain} {
        lappend points $register
      }
    }
    foreach spot [spare_cover $points $spots $flop_reach] {
      lassign $spot x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set group [expr {[dict exists $flop_groups $domain] ? [dict get $flop_groups $domain] : 0}]
      set name spare_${domain}$group
      lassign [spare_tie_cell ${name}_tie $spare_tie_master $x $y] low high
      set gate [spare_place ${name}_gate $spare_gate_master $x $y 0]
      spare_tie $gate $low $high
      [$gate findITerm CLK] connect $clock_net
      set gated [odb::dbNet_create $block ${name}_clock]
      [$gate findITerm GCLK] connect $gated
      for {set flop 0} {$flop < $spare_flops_per_gate} {incr flop} {
        set inst [spare_place ${name}_flop$flop $spare_flop_master $x $y 0]
        spare_tie $inst $low $high
        [$inst findITerm CLK] connect $gated
      }
      dict set flop_groups $domain [expr {$group + 1}]
    }
  }
  lassign [spare_uncovered $registers [llength $spare_logic_cells] $spare_logic_reach $spare_flop_reach] \
    logic_points flop_points
  puts [format "place: round %d of spares, %d logic groups, %s flop groups, %d registers short of logic and %d of flops" \
    $round $logic_groups $flop_groups [llength $logic_points] [llength $flop_points]]
}
if {[llength $logic_points] + [llength $flop_points] > 0} {
  error "place: spares leave registers out of reach"
}
lassign [spare_prune $registers [llength $spare_logic_cells] $spare_logic_reach $spare_flop_reach $spare_prune_margin] \
  pruned pruned_cells
puts "place: $pruned spare groups ($pruned_cells cells) removed, since other groups reach all their registers"
foreach net [$block getNets] {
  if {[regexp {^spare_.*_tie_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
detailed_placement
lassign [spare_uncovered $registers [llength $spare_logic_cells] $spare_logic_reach $spare_flop_reach] \
  logic_points flop_points
if {[llength $logic_points] + [llength $flop_points] > 0} {
  error "place: legalized spares leave [llength $logic_points] registers short of logic and [llength $flop_points] of flops"
}
check_placement -verbose
report_design_area

# Count instances without physical-only cells, and the spares apart
set count 0
set spares 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr count
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
puts [format "place: %d instances with the macros and without physical-only cells, %.0f um2 of standard cells" $count $cell_area]
puts [format "place: %d spare cells, %.2f%% of the %d placed instances" $spares [expr {100.0 * $spares / ($count + $spares)}] \
  [expr {$count + $spares}]]

# Save before the congestion probe
write_db $out/afd.odb
write_def $out/afd.def
write_verilog $out/afd.v
puts "place: written $out/afd.odb"

# Probe congestion with a global route that is not kept
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
puts "place: congestion report $out/congestion.rpt"
