# Sardine-AFD timing ECO on the routed block

set flow [file dirname [info script]]
source [file join $flow settings common.tcl]
source [file join $flow settings cts.tcl]
source [file join $flow settings route.tcl]
source [file join $flow settings eco.tcl]
source [file join $flow session.tcl]
set out $env(STAGE_DIR)
set final [file dirname $env(STAGE_INPUT)]

# Read the routed block in every mode and corner
set ::clock_tree_built 1
read_scenes $env(STAGE_INPUT)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $cts_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Time on the parasitics of the final stage, or on those of ECO_SPEF_DIR
set spef_dir [expr {[info exists env(ECO_SPEF_DIR)] ? $env(ECO_SPEF_DIR) : $final}]
proc read_parasitics {spef_dir} {
  foreach corner {ss ff} {
    foreach mode {acq mon shift} {
      read_spef -corner ${mode}_$corner [file join $spef_dir afd_$corner.spef]
    }
  }
  read_spef -corner electrical_ss [file join $spef_dir afd_ss.spef]
}
read_parasitics $spef_dir
report_scenes eco-before

# Pad the early det_clk leaves
# A leaf with few sinks in a padded region comes out up to 0.19 ns earlier routed than the placement estimate of
# the clock tree stage, and such leaves set the early end of the tree. Every leaf whose sinks reach below the floor
# at ss in acquisition gets a pad driver at its input, placed and routed with the repairs below.
source [file join $flow clock_tree.tcl]
set leaf_pads 0
foreach inst [$block getInsts] {
  if {![string match det_tree_*_leaf_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm A]
  lassign [tree_arrivals [tree_sinks_below $pin]] low high
  if {$low >= $det_clk_leaf_floor} {
    continue
  }
  lassign [tree_point $pin] x y
  insert_buffer -load_pins [list "[$inst getName]/A"] -buffer_cell $tree_pad_driver -buffer_name det_tree_leaf_pad \
    -net_name det_tree_leaf_pad -location [list [expr {$x / double([$block getDefUnits])}] \
    [expr {$y / double([$block getDefUnits]) + 5.0}]]
  puts [format "eco: leaf %s from %.3f ns gets a pad driver" [$inst getName] $low]
  incr leaf_pads
}
puts "eco: $leaf_pads det_clk leaves padded below [format %.2f $det_clk_leaf_floor] ns"

# Pad the early SRAM gates
# A gate far from its macro pin, round a corner macro, comes out up to 0.37 ns earlier routed than the placement
# estimate. Each SRAM gate whose pin arrives below the floor gets a pad driver at its input in the same way.
set gate_pads 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  lassign [tree_arrivals [list $macro_pin]] low high
  if {$low >= $det_clk_leaf_floor} {
    continue
  }
  lassign [tree_point [$inst findITerm CLK]] x y
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -load_pins [list "[$inst getName]/CLK"] -buffer_cell $tree_pad_driver -buffer_name det_tree_gate_pad \
    -net_name det_tree_gate_pad -location [list [expr {$x / double([$block getDefUnits])}] \
    [expr {$y / double([$block getDefUnits]) + 5.0}]]
  $inst setDoNotTouch $kept
  puts [format "eco: SRAM gate %s from %.3f ns at %s gets a pad driver" [$inst getName] $low $macro_pin]
  incr gate_pads
}
puts "eco: $gate_pads SRAM gates padded below [format %.2f $det_clk_leaf_floor] ns"

# Strengthen the late register gates
# The small gates on the shared hub set the late end of the tree. A gate whose registers arrive after the ceiling
# at ss in acquisition becomes the stronger gate, which drives its leaves or its buffer sooner.
set gate_swaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_2"} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }
  lassign [tree_arrivals [tree_sinks_below [$inst findITerm GCLK]]] low high
  if {$high <= $det_clk_gate_ceiling} {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $tree_sram_far_gate]
  $inst setDoNotTouch $kept
  puts [format "eco: gate %s with registers up to %.3f ns becomes %s" [$inst getName] $high $tree_sram_far_gate]
  incr gate_swaps
}
puts "eco: $gate_swaps register gates strengthened above [format %.2f $det_clk_gate_ceiling] ns"

# Feed the latest register gates from above the last inverter pair of their chain
# A gate whose registers lie far apart clocks them through a buffer and a leaf level, and one that hangs at the end
# of the gates' chain is the latest sink of the tree even when strengthened: it set the top of the window in monitor
# (3.621 ns in run s12, by the arbiter's channel gates). Each det_clk gate driven by an inverter that an inverter
# drives, and whose registers arrive after the feed ceiling with room above the floor, moves to a buffer beside the
# first inverter of that pair, fed from the pair's input. That net has the polarity of the pair's output, and the
# buffer takes the place of two inverters on the gate's path. The gates that share a pair share its buffer.
set feeds [dict create]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$gate_net eq "NULL" || $clock_net eq "NULL"} {
    continue
  }
  set macro 0
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {$macro} {
    continue
  }
  set pair {}
  set net $clock_net
  foreach step {1 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver [$driver getInst]
    if {![string match det_tree_* [$driver getName]] || ![string match *clkinv* [[$driver getMaster] getName]]} {
      break
    }
    lappend pair $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $pair] != 2 || $net eq "NULL"} {
    continue
  }
  lassign [tree_arrivals [tree_sinks_below [$inst findITerm GCLK]]] low high
  if {$high <= $det_clk_gate_feed_ceiling || $low < $det_clk_leaf_floor + $det_clk_gate_feed_room} {
    continue
  }
  dict lappend feeds [$net getName] [list $inst [lindex $pair 1] $low $high]
}
set gate_feeds 0
dict for {source_name items} $feeds {
  set source_net [$block findNet $source_name]
  set first [lindex [lindex $items 0] 1]
  lassign [tree_point [$first findITerm A]] x y
  set pins {}
  set kept {}
  foreach item $items {
    set inst [lindex $item 0]
    lappend pins "[$inst getName]/CLK"
    lappend kept [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
  }
  insert_buffer -load_pins $pins -buffer_cell $det_clk_gate_feed_buffer -buffer_name det_tree_gate_feed \
    -net_name det_tree_gate_feed -location [list [expr {$x / double([$block getDefUnits])}] \
    [expr {$y / double([$block getDefUnits]) + 5.0}]]
  foreach item $kept {
    [lindex $item 0] setDoNotTouch [lindex $item 1]
  }
  set feed [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
  set feed_input [$feed findITerm A]
  $feed_input disconnect
  $feed_input connect $source_net
  foreach item $items {
    puts [format "eco: gate %s with registers at %.3f to %.3f ns fed beside %s by %s" [[lindex $item 0] getName] \
      [lindex $item 2] [lindex $item 3] [$first getName] [$feed getName]]
  }
  incr gate_feeds
}
puts "eco: $gate_feeds buffers feed register gates from above their last inverter pair"

# Note where every cell stands before the repair
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Clear fill and decap so that new cells find room
# Both go back before the detailed route, as in the routing stage.
remove_fillers
set decap_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
puts "eco: removed $decap_removed decap cells"
set before [cell_places $block]

# Repair setup and hold
# Cells that stand are locked, so that legalizing moves only the new and resized ones.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Repair the slew that the hold buffers bring
# A small hold buffer on a long scan net drove it at 0.96 ns of slew, over the 0.75 ns limit, so slew and load
# are repaired once more and hold after that.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute every net whose pins were added, moved or resized
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells added or changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental

# Route the changes
filler_placement [concat $decap_cells $fill_cells]
clear_tie_sides $decap_cells $fill_cells
global_connect
set route_args [expr {[info exists env(DETAILED_ROUTE_ARGS)] ? $env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_args
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $out/antenna-$round.rpt]
  puts "eco: antenna round $round, $violations nets in violation"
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

# Save the patched block
write_db $out/afd.odb
write_def $out/afd.def
puts "eco: written $out/afd.odb"
