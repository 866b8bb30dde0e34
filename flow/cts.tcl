# Sardine-AFD clock tree

set flow [file dirname [info script]]
source [file join $flow settings common.tcl]
source [file join $flow settings cts.tcl]
source [file join $flow session.tcl]
source [file join $flow clock_tree.tcl]
set out $env(STAGE_DIR)

# Read the placement in every mode and corner
set ::clock_tree_built 0
read_scenes $env(STAGE_INPUT)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $cts_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_scenes cts-placed

# Check the clock muxes stand beside the clock pins
# Both legs of det_clk must start from the south edge within a few picoseconds of each other.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach port {pll_clk xtal_clk} {
  set pin_box [[$block findBTerm $port] getBBox]
  foreach cell {u_clocks.u_det_mux.u_nand_out u_clocks.u_det_tmux.u_nand_out} {
    set inst [$block findInst $cell]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])) / double($dbu)}]
    set verdict [expr {$distance <= $clock_mux_reach ? "beside" : "FAR FROM"}]
    puts [format "cts: %s %s pin %s (%.1f um)" $cell $verdict $port $distance]
  }
}

# Place the det_clk legs as mirror images
# Each leg's test mux and gate stand in a column either side of the midpoint between the two clock pins, row by row
# above them, and the shared cells stand on the midpoint above both, so that the legs see the same wires. The cells
# are locked there, and the legalizer moves their neighbours.
set middle [expr {([[[$block findBTerm pll_clk] getBBox] xCenter] + [[[$block findBTerm xtal_clk] getBBox] xCenter]) / 2}]
set leg_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $middle && [$box xMax] > $middle} {
    lappend leg_rows [list [$box yMin] $row]
  }
}
set leg_rows [lsort -integer -index 0 $leg_rows]
proc leg_spot_taken {block row x width} {
  set y [[$row getBBox] yMin]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 1
    }
  }
  return 0
}
set offset [expr {round($det_clk_leg_offset * $dbu)}]
set row_index 0
foreach {pll_cell xtal_cell shared_cell} $det_clk_leg_rows {
  set row [lindex $leg_rows $row_index 1]
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  foreach cell [list $pll_cell $xtal_cell $shared_cell] centre [list [expr {$middle - $offset}] [expr {$middle + $offset}] $middle] {
    if {$cell eq ""} {
      continue
    }
    set inst [$block findInst $cell]
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + round(($centre - $width / 2 - $row_x) / double($site_width)) * $site_width}]
    set step [expr {$centre < $middle ? -$site_width : $site_width}]
    while {[leg_spot_taken $block $row $x $width]} {
      set x [expr {$x + $step}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    puts [format "cts: %s placed at (%.2f, %.2f)" $cell [expr {$x / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]]
  }
  incr row_index
}

# Buffer the ports
# Sign-off wants a cell between every switching port and the logic. Clock inputs and ports held constant are left out.
buffer_ports
detailed_placement

# Build the det_clk tree by query
# The tree builder's det_clk trees ran 14 to 18 levels deep and landed anywhere from 4.3 to 5.6 ns, so det_clk gets
# the trunks, chains and leaves of clock_tree.tcl, whose depth follows from the floorplan alone.
set det_taps [build_det_clk_tree $det_clk_root]
detailed_placement

# Build the other trees
# scan_clk only feeds the test muxes beside its pin. A tree of its own would be balanced against the test mux
# inputs alone and put up to 2.4 ns on some of them, which spreads the port registers in shift, so it gets one
# buffer at the pin instead. Options that only the tree builder of the tools knows come from CTS_ARGS.
set builder_nets {}
foreach root_pin $cts_builder_roots {
  lassign [split $root_pin /] name term
  set net [[[$block findInst $name] findITerm $term] getNet]
  lappend builder_nets [$net getName]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
      lappend builder_nets [[[[$load getInst] findITerm GCLK] getNet] getName]
    }
  }
}
puts "cts: tree builder on [join $builder_nets {, }]"
set_cts_config -skip_nets $cts_port_buffered_clocks
set cts_args [expr {[info exists env(CTS_ARGS)] ? $env(CTS_ARGS) : ""}]
clock_tree_synthesis -clk_nets $builder_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_args
foreach clock_net $cts_port_buffered_clocks {
  insert_buffer -net $clock_net -buffer_cell $cts_root_buffer -buffer_name ${clock_net}_buffer \
    -net_name ${clock_net}_buffered
}

# Join the mux legs to their ports again
# The tree builder puts a root buffer on each clock port, although the port only feeds its test mux beside the pin.
# That buffer adds about 0.2 ns to every det_clk path, and remove_buffers refuses it as a port buffer (RSZ-0097),
# so the test mux input is moved back onto the port net by hand.
foreach port $cts_direct_ports {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set buffer_name [$buffer getName]
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffered_net [[$buffer findITerm X] getNet]
  foreach load [$buffered_net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $port_net
    $inst setDoNotTouch $kept
    puts "cts: $port drives [$inst getName] without $buffer_name"
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
}

# Clock the leg enables straight from their leg
# The tree builder sees det_clk behind the leg gates and balances the four leg enable flops against every det_clk
# sink, which put up to 5.5 ns on their clock pins. An enable launched that late on the leg's falling edge misses
# the clock gating check at its leg gate, so each enable flop is moved back onto the leg net that clocks the gate,
# and the buffers left without a load are removed.
foreach {gate prefix} $cts_leg_enables {
  set leg_net [[[$block findInst $gate] findITerm A] getNet]
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK_N]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      continue
    }
    if {[[$clock_pin getNet] getName] ne [$leg_net getName]} {
      $clock_pin disconnect
      $clock_pin connect $leg_net
      puts "cts: [$inst getName] clocked from [$leg_net getName]"
    }
  }
}
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    puts "cts: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# Time with propagated clocks and port budgets on the mean arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes cts-tree

# Read a clock's insertion delay at the slow corner in acquisition
# Returns the early and late latency and the midpoint of its source part. The midpoint of early and late is what
# is compared with a target, so the derates do not narrow a window.
proc clock_latency {clock} {
  with_output_to_variable text {report_clock_latency -clock $clock -scenes acq_ss -digits 4}
  set source 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+source latency} $line -> source_early source_late]} {
      set source [expr {($source_early + $source_late) / 2.0}]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late $source]
    }
  }
  error "cts: no $clock latency in the report:\n$text"
}

# Put delay cells on a tree's root net until its latency midpoint reaches a target
# The cells stand beside the root, so that every sink of the tree shares them and the skew stays as built. They go
# in front of the loads, because the mux cells that drive the roots are under dont_touch.
proc pad_root {clock root_pin target master limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [[$block findInst [file dirname $root_pin]] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 40.0}]]
  set added 0
  while 1 {
    lassign [clock_latency $clock] early late
    set middle [expr {($early + $late) / 2.0}]
    puts [format "cts: %s insertion %.3f to %.3f ns at ss, midpoint %.3f ns against %.3f ns, %d delay cells" \
      $clock $early $late $middle $target $added]
    if {$middle >= $target || $added >= $limit} {
      break
    }
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $root_pin]] -filter "direction == input"] {
      lappend loads [get_full_name $load]
    }
    insert_buffer -load_pins $loads -buffer_cell $master -buffer_name ${clock}_delay -net_name ${clock}_delay \
      -location $location
    incr added
    estimate_parasitics -placement
  }
  return $added
}

# Repair slew and load on the tree's long wires first
# The repair buffers long wires, which moves their sinks by up to 0.1 ns, so the tree is judged on the wires it
# keeps.
repair_design
detailed_placement
estimate_parasitics -placement

lassign $det_clk_window low high
set det_target [expr {($low + $high) / 2.0}]

# Delay the leg enable clocks to the det_clk tree
# In shift the leg enable flops open chains 0 and 1, so they are port registers of scan_in and must be clocked
# near the mean of the others. Delay cells on their clock pins put them there. Their enable still reaches the leg
# gate well inside the half period before the next rising edge. Both flops of a leg share one chain, so that the
# leg net, which also clocks every det_clk sink, carries one more input and no more.
set leg_flops {}
foreach {gate prefix} $cts_leg_enables {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] && [$inst findITerm CLK_N] ne "NULL"} {
      lappend pins "[$inst getName]/CLK_N"
    }
  }
  set gate_pin [[$block findInst $gate] findITerm A]
  lassign [tree_point $gate_pin] x y
  insert_buffer -load_pins $pins -buffer_cell $leg_enable_buffer -buffer_name leg_enable_clock \
    -net_name leg_enable_clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.0}]]
  set flop [$block findInst [file dirname [lindex $pins 0]]]
  set buffer [[[[$flop findITerm CLK_N] getNet] getFirstOutput] getInst]
  lappend leg_flops [list [$buffer findITerm A] $x $y [llength $pins]]
}
set leg_target [expr {$det_target - $leg_enable_early}]
set padded [tree_pad_taps $leg_flops $leg_target]
puts [format "cts: leg enable clocks of %d legs padded with %d delay cells to %.3f ns" [llength $leg_flops] $padded $leg_target]
detailed_placement
estimate_parasitics -placement

# Balance the det_clk legs
# Acquisition takes det_clk from the PLL leg and monitor from the crystal leg, and the legs reach the root through
# different pins of the mux. The gate of the leg that arrives earlier steps away from its neighbours, which lengthens
# both of its wires, until the two modes reach the root together. They are balanced again after the repairs that
# feeding the taps brings.
proc balance_legs {root_pin gates tolerance step limit} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set steps 0
  while 1 {
    set acq_root [tree_edge_arrival $root_pin acq_ss]
    set mon_root [tree_edge_arrival $root_pin mon_ss]
    set lead [expr {$mon_root - $acq_root}]
    puts [format "cts: det_clk root at %.3f ns in acq and %.3f ns in mon at ss, after %d leg steps" $acq_root \
      $mon_root $steps]
    if {abs($lead) <= $tolerance || $steps >= $limit} {
      break
    }
    set gate [$block findInst [lindex $gates [expr {$lead > 0 ? 0 : 1}]]]
    lassign [$gate getLocation] x y
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {$x + ($lead > 0 ? -1 : 1) * $step * $site_width}] $y
    $gate setPlacementStatus LOCKED
    detailed_placement
    estimate_parasitics -placement
    incr steps
  }
  if {abs($lead) > $tolerance} {
    puts [format "cts: det_clk legs still %.3f ns apart at the root" $lead]
  }
  return $steps
}
set leg_gates [list [lindex $cts_leg_enables 0] [lindex $cts_leg_enables 2]]
balance_legs $det_clk_root $leg_gates $det_clk_leg_tolerance $det_clk_leg_step $det_clk_leg_steps

# Build the det_clk tree to the middle of its window
# Every tap's sinks are brought into a band round the middle: a tap whose latest sink comes out after the band is fed
# from higher up its branch, and one whose earliest sink comes out before it is padded with delay cells at its input.
# The gates on the gates' shared trunk end the band lower, since their long trunk nets route later than estimated.
set floor [expr {$det_target - $det_clk_band}]
set ceiling [expr {$det_target + $det_clk_band}]
set hub_ceiling [expr {$ceiling - $det_clk_hub_margin}]
set hub_taps {}
set other_taps {}
foreach tap $det_taps {
  if {[lindex $tap 0] in $::tree_hub_taps} {
    lappend hub_taps $tap
  } else {
    lappend other_taps $tap
  }
}
set fed [tree_feed_taps $hub_taps $hub_ceiling $det_clk_feed_buffer $det_clk_feed_rounds $det_clk_feed_reach]
incr fed [tree_feed_taps $other_taps $ceiling $det_clk_feed_buffer $det_clk_feed_rounds $det_clk_feed_reach]
set padded [tree_pad_taps $hub_taps $floor det_tree_delay low $hub_ceiling]
incr padded [tree_pad_taps $other_taps $floor det_tree_delay low $ceiling]
puts [format "cts: %d det_clk taps fed from earlier in the tree, %d delay cells on the early ones, band %.3f to %.3f ns, %.3f ns for %d gates on the gates' trunk" \
  $fed $padded $floor $ceiling $hub_ceiling [llength $hub_taps]]
if {$padded > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Pad the early leaves
# A tap whose sinks spread wider than the band can keep some leaves near the window's bottom once its latest sink has
# reached the ceiling. Each leaf whose earliest sink lies within the margin of the window's bottom gets a pad driver
# at its input, where its latest sink stays below the ceiling.
set early_leaves {}
lassign [split $det_clk_root /] root_name root_term
foreach item [tree_leaf_cells [[$block findInst $root_name] findITerm $root_term]] {
  lassign $item leaf sinks
  lassign [tree_arrivals $sinks] leaf_low leaf_high
  if {$leaf_low < $low + $det_clk_leaf_margin && $leaf_high + $tree_pad_driver_step <= $ceiling} {
    lappend early_leaves $leaf
  }
}
set leaf_pads 0
foreach leaf $early_leaves {
  foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
      lassign [tree_point $pin] x y
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      insert_buffer -load_pins [list "[$leaf getName]/[[$pin getMTerm] getName]"] -buffer_cell $tree_pad_driver \
        -buffer_name det_tree_leaf_pad -net_name det_tree_leaf_pad -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu) + 5.0}]]
      $leaf setDoNotTouch $kept
      incr leaf_pads
    }
  }
}
puts [format "cts: %d det_clk leaves below %.2f ns get a pad driver" $leaf_pads [expr {$low + $det_clk_leaf_margin}]]
if {$leaf_pads > 0} {
  detailed_placement
  estimate_parasitics -placement
}
tree_report_taps $det_taps
tree_report_sram_gates
balance_legs $det_clk_root $leg_gates $det_clk_leg_tolerance $det_clk_leg_step $det_clk_leg_steps
lassign [clock_latency det_clk] early late det_source

# Delay the free registers of the gated builder trees to their gated branches
# The AXI slave's request and response registers sit behind clock gates and its state and handshake registers do
# not, and the tree builder left the latter a gate and a leaf buffer early: a spread of 0.76 ns among the port
# registers of axi_clk at ss, where the port budgets allow 0.74.
set balanced 0
foreach {clock root_pin} $cts_balanced_trees {
  incr balanced [tree_balance_gated $clock $root_pin $cts_balance_tolerance $cts_balance_buffer]
}
if {$balanced > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Pad the trees behind the other test muxes to the det_clk tree
# In shift scan_clk enters every tree at its test mux, and the port registers of all trees must arrive within 1.5 ns
# of their mean. The det_clk tree is the deepest, so the smp_clk and axi_clk trees are delayed at their roots
# until they match its part behind the test mux. Their port budgets count from their own mean arrival, and their
# crossings ignore clock latency, so the functional modes lose nothing by it.
set det_tree [expr {($early + $late) / 2.0 - $det_source}]
foreach {clock root_pin} $shift_matched_trees {
  incr padded [pad_root $clock $root_pin [expr {$det_tree - $shift_match_tolerance}] $shift_delay_master \
    $det_clk_delay_limit]
}
if {$padded > 0} {
  detailed_placement
  estimate_parasitics -placement
}

foreach mode {acq mon shift} {
  foreach corner {ss ff} {
    report_clock_skew -scenes ${mode}_$corner > $out/skew-${mode}_$corner.rpt
  }
}
foreach mode {acq mon} {
  set_mode $mode
  report_clock_latency -clock det_clk -scenes ${mode}_ss > $out/latency-$mode.rpt
}
set_mode acq

# Repair slew and load, then setup and hold
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes cts-repaired
report_design_area
tree_report_sram_gates

# Report the det_clk window over every sink
lassign [tree_window $det_clk_root {acq_ss mon_ss} $out/window.rpt] early late
if {$early < $low || $late > $high} {
  puts [format "cts: det_clk sinks at %.3f to %.3f ns, outside %.2f to %.2f ns" $early $late $low $high]
}

# Save the stage
write_db $out/afd.odb
write_def $out/afd.def
write_verilog $out/afd.v
puts "cts: written $out/afd.odb"

# Report the worst paths of each mode
foreach mode {acq mon shift} {
  set scenes [list ${mode}_ss ${mode}_ff]
  set report $out/timing-$mode.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -scenes $scenes > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 -scenes $scenes >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scenes >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes electrical_ss > $out/electrical.rpt
