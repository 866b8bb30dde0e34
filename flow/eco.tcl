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

# Time on the parasitics of the stage that is read (finish, or eco_check for the second pass), or on those of
# ECO_SPEF_DIR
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
# Routing makes some leaves earlier than the placement estimate of the clock tree stage: a leaf with few sinks in a
# padded region by up to 0.19 ns, and an SRAM gate far from its macro pin by up to 0.37 ns. The leaves are found by
# walking det_clk down from its root: every cell that drives a register, latch or macro clock pin. Each one whose
# sinks reach below the floor at ss in acquisition gets a pad driver at its input, placed and routed with the
# repairs below.
source [file join $flow clock_tree.tcl]
lassign [split $det_clk_root /] root_name root_term
set det_root [[$block findInst $root_name] findITerm $root_term]
set steps {}
set before_count [llength [$block getInsts]]
set early_leaves {}
set leaf_count 0
foreach item [tree_leaf_cells $det_root] {
  lassign $item inst sinks
  incr leaf_count
  lassign [tree_arrivals $sinks] low high
  if {$low < $det_clk_leaf_floor} {
    lappend early_leaves [list $inst $low]
  }
}
set leaf_pads 0
foreach item $early_leaves {
  lassign $item inst low
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set pin $iterm
    }
  }
  lassign [tree_point $pin] x y
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -load_pins [list "[$inst getName]/[[$pin getMTerm] getName]"] -buffer_cell $tree_pad_driver \
    -buffer_name det_tree_leaf_pad -net_name det_tree_leaf_pad -location [list [expr {$x / double([$block getDefUnits])}] \
    [expr {$y / double([$block getDefUnits]) + 5.0}]]
  $inst setDoNotTouch $kept
  puts [format "eco: leaf %s (%s) from %.3f ns gets a pad driver" [$inst getName] [[$inst getMaster] getName] $low]
  incr leaf_pads
}
puts "eco: $leaf_pads of $leaf_count det_clk leaves padded below [format %.2f $det_clk_leaf_floor] ns"
lappend steps [list "det_clk leaf pads" $leaf_pads [expr {[llength [$block getInsts]] - $before_count}]]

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

# Give each pin behind a buffered tie net a tie cell of its own
# Repairs at placement buffered the long nets of some tie cells (the test enables of the SRAM clock gates). Timing
# sees no transition on a constant net, so only the sign-off command's slew check saw those buffers drive their
# routed wires (run s20: 0.97 ns against 0.75 ns). Each load behind such buffers gets a tie cell beside it, and the
# buffers go. A tie net with an inverter on it is left as it is, and so are the kept cells.
set tie_master [[ord::get_db] findMaster $tie_cell]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_cell} {
    lappend ties $inst
  }
}
set tie_added 0
set tie_buffers_removed 0
foreach tie $ties {
  set touched 0
  foreach output [$tie getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set tie_net [$output getNet]
    set buffers {}
    set loads {}
    set inverted 0
    set queue [list [list $tie_net 0]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
          set inverted 1
        } elseif {[regexp {__(clk)?buf_[0-9]+$} $master] && ![$inst isDoNotTouch] \
          && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend buffers $inst
          lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } elseif {$depth > 0} {
          lappend loads $load
        }
      }
    }
    if {[llength $buffers] == 0 || $inverted} {
      continue
    }
    set touched 1
    foreach load $loads {
      lassign [tree_point $load] x y
      set name eco_tie_$tie_added
      set new_tie [odb::dbInst_create $block $tie_master $name]
      $new_tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y + 3 * [$block getDefUnits]}]
      $new_tie setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      set load_inst [$load getInst]
      set kept [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $load disconnect
      [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
      $load connect $new_net
      $load_inst setDoNotTouch $kept
      incr tie_added
    }
    foreach buffer [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
      set buffer_net [[$buffer findITerm X] getNet]
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      if {$buffer_net ne "NULL" && [llength [$buffer_net getITerms]] == 0} {
        odb::dbNet_destroy $buffer_net
      }
      incr tie_buffers_removed
    }
    set wire [$tie_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set driven [expr {!$touched}]
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ([llength [[$output getNet] getITerms]] > 1 \
      || [llength [[$output getNet] getBTerms]] > 0)} {
      set driven 1
    }
  }
  if {!$driven} {
    set nets {}
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    $tie setDoNotTouch 0
    odb::dbInst_destroy $tie
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco: $tie_added tie cells added in place of $tie_buffers_removed buffers on tie nets"
lappend steps [list "tie cells ($tie_buffers_removed buffers removed)" {} $tie_added]

set before_count [llength [$block getInsts]]
repair_design
lappend steps [list "slew and load repair" {} [expr {[llength [$block getInsts]] - $before_count}]]
set before_count [llength [$block getInsts]]
repair_timing -setup -setup_margin $eco_setup_margin
lappend steps [list "setup repair" {} [expr {[llength [$block getInsts]] - $before_count}]]
set before_count [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin

# Repair the slew that the hold buffers bring
# A small hold buffer on a long scan net drove it at 0.96 ns of slew, over the 0.75 ns limit, so slew and load
# are repaired once more and hold after that.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
lappend steps [list "hold repair" {} [expr {[llength [$block getInsts]] - $before_count}]]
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

# Write what each step changed
set stream [open $out/steps.rpt w]
foreach step $steps {
  lassign $step name changed added
  set line [format "eco: %-22s %s cells added" $name $added]
  if {$changed ne ""} {
    append line ", $changed cells padded"
  }
  puts $line
  puts $stream $line
}
puts $stream "eco: $changed_cells cells added or changed in all, [dict size $changed_nets] nets routed again"
close $stream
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

# Check the antennas as read from the DEF, and cure each failing pin
# The layout tool's own check allows far longer wires into an SRAM pin than the DEF-based check, so it never
# repairs them. A macro input lies on met4 and gets no diffusion allowance there, so any met4 run over about
# 15 um on its net fails and a diode does not help: the pin is buffered from just outside the halo, which moves
# the long wire to the buffer's input. A failing pin of a standard cell gets a diode at the nearest legal spot.
set antenna_def $out/antenna.def
set antenna_buffer_master [[ord::get_db] findMaster $antenna_macro_buffer]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  write_def $antenna_def
  set ::env(ANTENNA_DEF) $antenna_def
  set ::env(ANTENNA_REPORT) $out/antenna-def-$round.rpt
  exec {*}$::env(ANTENNA_CHECK) [file join $flow antenna_check.tcl] > $out/antenna-def-$round.log 2>@1
  set stream [open $out/antenna-def-$round.rpt]
  set pins {}
  set pin ""
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*Layer:\s+(\S+)} $line -> layer_name
    regexp {area ratio:\s+([0-9.]+)\s*$} $line -> ratio
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
      set pin [list $net_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && ![dict exists $pins $pin]} {
      set violation [string trim $line]
      if {[regexp {Required ratio:\s+([0-9.]+)\s+\(([^)]+)\)} $line -> limit rule]} {
        set violation [format "%s %s ratio %s, at most %s" $layer_name [string tolower $rule] $ratio $limit]
      }
      dict set pins $pin $violation
    }
  }
  close $stream
  puts "eco: DEF antenna round $round, [dict size $pins] pins in violation"
  if {[dict size $pins] == 0} {
    lappend steps [list "DEF antenna round $round" 0 {0 0}]
    break
  }

  # Clear fill and decap, and lock the cells that stand
  remove_fillers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      odb::dbInst_destroy $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set diodes 0
  set buffers 0
  dict for {item violation} $pins {
    lassign $item net_name pin_name
    set net [$block findNet [string map {\\ {}} $net_name]]
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # Buffer the macro pin from the spot beside it, inside any controller region there
      lassign [tree_macro_side $iterm $antenna_buffer_master] point side
      lassign $point x y
      set dbu [$block getDefUnits]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      insert_buffer -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] -buffer_cell $antenna_macro_buffer \
        -buffer_name antenna_macro_buffer -net_name antenna_macro_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      $inst setDoNotTouch $kept
      set pin_net [$iterm getNet]
      set buffer ""
      foreach net_iterm [$pin_net getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set buffer [$net_iterm getInst]
        }
      }
      $buffer setLocation [expr {$x - [$antenna_buffer_master getWidth] / 2}] \
        [expr {$y - [$antenna_buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set box [$buffer getBBox]
      foreach region [$block getRegions] {
        foreach region_box [$region getBoundaries] {
          if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] \
            && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
            [lindex [$region getGroups] 0] addInst $buffer
          }
        }
      }
      foreach touched [list $net $pin_net] {
        set wire [$touched getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "eco: buffer [$buffer getName] on $net_name, $side of $pin_name ($violation)"
      incr buffers
    } else {
      lassign [tree_point $iterm] x y
      # Skip the names of the first pass's diodes, since the second pass counts from one again
      while {[$block findInst antenna_def_diode_[incr ::antenna_def_count]] ne "NULL"} {}
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] antenna_def_diode_$::antenna_def_count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: diode [$diode getName] on $net_name beside $pin_name ($violation)"
      incr diodes
    }
  }
  lappend steps [list "DEF antenna round $round" [dict size $pins] [list $diodes $buffers]]

  # Legalize the new cells and route the touched nets
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  filler_placement [concat $decap_cells $fill_cells]
  clear_tie_sides $decap_cells $fill_cells
  global_connect
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_args
}
check_placement -verbose

# Save the patched block
set stream [open $out/steps.rpt a]
foreach step $steps {
  lassign $step name changed added
  if {[string match "DEF antenna*" $name]} {
    lassign $added diodes buffers
    puts $stream [format "eco: %-22s %s pins in violation, %s diodes and %s buffers added" $name $changed $diodes $buffers]
  }
}
close $stream
write_db $out/afd.odb
write_def $out/afd.def
puts "eco: written $out/afd.odb"
