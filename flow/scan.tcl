# Sardine-AFD scan insertion

source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
set out $env(STAGE_DIR)

read_db $env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

proc net_of {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [net_of $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [net_of "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep the cells that the RTL places by hand
set kept_count 0
set stream [open $env(KEPT_CELLS)]
foreach name [split [string trim [read $stream]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan: kept cell $name is missing"
  }
  $inst setDoNotTouch 1
  incr kept_count
}
close $stream
puts "scan: $kept_count cells placed by hand are kept"

# Record the placement groups
# Destroying a flop can drop the other members of its group as well, so the
# members are kept by name and put back after the swap.
set group_members {}
foreach group [$block getGroups] {
  set names {}
  foreach inst [$group getInsts] {
    lappend names [$inst getName]
  }
  lappend group_members [list $group $names]
}

# Replace every flop by its scan twin
# The twin is created under the flop's own name and takes over its pins, so
# names stay as synthesis wrote them.
set scan_en_net [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "scan: $name has no scan twin"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  lappend flops $scan_inst
}
puts "scan: [llength $flops] flops replaced by scan flops"
global_connect

# Put the group members back
foreach item $group_members {
  lassign $item group names
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: group member $name is missing"
    }
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts "scan: group [$group getName] holds [llength [$group getInsts]] of [llength $names] cells"
}

# Place once to stitch by location
global_placement -density $scan_first_place_density -random_seed 1

# Trace a clock pin back to the root of its tree
# Buffers, inverters and clock gates belong to the tree, and the first other
# driver (a port or a clock or test mux) is its root.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set inverted 1
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [$net getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master -> - kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list [plain_name [$driver getInst]] $inverted]
    }
  }
  return [list unclocked $inverted]
}

# Group the flops by clock tree
foreach inst $flops {
  lassign [clock_root $inst] root falling
  lappend tree($root) $inst
  set edge($inst) [expr {$falling ? "falling" : "rising"}]
  set root_of($inst) $root
}
foreach root [array names tree] {
  puts "scan: clock tree $root with [llength $tree($root)] flops"
}

# Order each tree along rows of bands, turning at each band end
# The band height suits the flop density, which keeps neighbours close.
proc serpentine {insts} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy]}]
  set band [expr {max(1, int(sqrt(3.0 * $area / max(1, [llength $insts]))))}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend rows([lindex $item 0]) [lindex $item 2]
  }
  foreach row [lsort -integer [array names rows]] {
    lappend ordered {*}$rows($row)
  }
  return $ordered
}

# Find the cells that may be unknown after reset
# Flops without a reset and the SRAM outputs start unknown, and whatever they
# reach may stay unknown after reset. The scan data input is left out because
# scan_en is low outside shift.
proc unknown_after_reset {} {
  set block [ord::get_db_block]
  set unknown [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([regexp {__s?df|__dlx} [$master getName]] \
      && [$master findMTerm RESET_B] eq "NULL" && [$master findMTerm SET_B] eq "NULL")} {
      dict set unknown $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [dict exists $unknown $inst]} {
        continue
      }
      dict set unknown $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $unknown
}

# Choose the flop that ends each chain
# scan_out is a det_clk port in the functional modes, so each chain ends on a
# rising-edge det_clk flop with an asynchronous reset that is known after
# reset. Synchronizer stages and flops that drive ports are left out. Each
# chain takes the candidate nearest its scan_out pin.
set unknown [unknown_after_reset]
set end_root ""
foreach root [array names tree] {
  if {[string match $scan_end_root $root]} {
    set end_root $root
  }
}
if {$end_root eq ""} {
  error "scan: no clock tree matches $scan_end_root"
}
set candidates {}
foreach inst $tree($end_root) {
  set master [$inst getMaster]
  set net [[$inst findITerm Q] getNet]
  if {$edge($inst) ne "rising" || [dict exists $unknown $inst] || [regexp $scan_end_exclude [plain_name $inst]]
    || ([$master findMTerm RESET_B] eq "NULL" && [$master findMTerm SET_B] eq "NULL")
    || ($net ne "NULL" && [llength [$net getBTerms]] > 0)} {
    continue
  }
  lappend candidates $inst
}
puts "scan: [llength $candidates] flops may end a chain"
if {[llength $candidates] < $scan_chain_count} {
  error "scan: only [llength $candidates] flops may end a chain"
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 0
  set best_distance inf
  set index 0
  foreach inst $candidates {
    lassign [center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set chain_end($chain) [lindex $candidates $best]
  set candidates [lreplace $candidates $best $best]
  puts [format "scan: chain %d ends on %s, %.0f um from its scan_out pin" $chain [plain_name $chain_end($chain)] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}
set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend ends $chain_end($chain)
}
set end_members {}
foreach inst $tree($end_root) {
  if {$inst ni $ends} {
    lappend end_members $inst
  }
}
set tree($end_root) $end_members

# Split into chains of balanced length
# Trees whose flops all take the falling edge (the clock mux enables) open
# chains of their own. The other trees follow in order of size and the
# det_clk tree comes last, so every chain closes with det_clk flops and a
# chain changes tree at most a few times.
proc tree_order {insts} {
  global edge
  set rising {}
  set falling {}
  foreach inst [serpentine $insts] {
    if {$edge($inst) eq "falling"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat $falling $rising]
}
set leading {}
set trailing {}
foreach root [array names tree] {
  if {$root eq $end_root} {
    continue
  }
  set falling_count 0
  foreach inst $tree($root) {
    if {$edge($inst) eq "falling"} {
      incr falling_count
    }
  }
  if {$falling_count == [llength $tree($root)]} {
    lappend leading [list $root [llength $tree($root)]]
  } else {
    lappend trailing [list $root [llength $tree($root)]]
  }
}
set other_queue {}
foreach item [lsort -integer -decreasing -index 1 $trailing] {
  lappend other_queue {*}[tree_order $tree([lindex $item 0])]
}
set end_queue [tree_order $tree($end_root)]
set total [llength $flops]
set heads {}
foreach item [lsort -index 0 $leading] {
  lappend heads $tree([lindex $item 0])
}
if {[llength $heads] > $scan_chain_count} {
  error "scan: more falling-edge trees than chains"
}
set other_position 0
set end_position 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [expr {$chain < [llength $heads] ? [lindex $heads $chain] : {}}]
  set length [expr {($total * ($chain + 1)) / $scan_chain_count - ($total * $chain) / $scan_chain_count}]
  set take [expr {min($length - 1 - [llength $members], [llength $other_queue] - $other_position)}]
  lappend members {*}[lrange $other_queue $other_position [expr {$other_position + $take - 1}]]
  incr other_position $take
  set take [expr {$length - 1 - [llength $members]}]
  lappend members {*}[lrange $end_queue $end_position [expr {$end_position + $take - 1}]]
  incr end_position $take
  set chains($chain) $members
}
if {$other_position != [llength $other_queue] || $end_position != [llength $end_queue]} {
  error "scan: flops left outside the chains"
}

# Shorten each chain by nearest neighbours
# Within a chain the flops of one tree and edge are taken in turn from the
# nearest that is left, starting where the band order starts.
proc nearest_order {insts} {
  if {[llength $insts] < 3} {
    return $insts
  }
  set left {}
  foreach inst [lrange $insts 1 end] {
    lassign [center $inst] x y
    lappend left [list $x $y $inst]
  }
  set current [lindex $insts 0]
  set ordered [list $current]
  lassign [center $current] cx cy
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] cx cy current
    lappend ordered $current
    set left [lreplace $left $best $best]
  }
  return $ordered
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set runs {}
  set run {}
  set run_key ""
  foreach inst $chains($chain) {
    set key "$root_of($inst) $edge($inst)"
    if {$key ne $run_key && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set run_key $key
    lappend run $inst
  }
  lappend runs $run
  set members {}
  foreach run $runs {
    set ordered [nearest_order $run]
    if {[regexp $scan_end_exclude [plain_name [lindex $ordered end]]]} {
      # Keep synchronizer stages off the end of a run
      # A run that another tree follows, the chain's last flop included, ends on a lockup latch, which would be a
      # second load on a synchronizer's first stage (run s22's crossing check failed on
      # u_axi_flag_back_sync.stage_q[0]). The last flop of the run that is no such stage moves to the end.
      for {set last [expr {[llength $ordered] - 2}]} {$last >= 0} {incr last -1} {
        if {![regexp $scan_end_exclude [plain_name [lindex $ordered $last]]]} {
          set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
          break
        }
      }
    }
    lappend members {*}$ordered
  }
  lappend members $chain_end($chain)
  set chains($chain) $members
}

# Check that no falling-edge flop follows a rising-edge one
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set seen_rising 0
  foreach inst $chains($chain) {
    if {$edge($inst) eq "rising"} {
      set seen_rising 1
    } elseif {$seen_rising} {
      error "scan: falling-edge flop [plain_name $inst] follows a rising-edge flop in chain $chain"
    }
  }
}

# Stitch the chains
# A lockup latch on the clock of the launching tree holds the bit for half a
# cycle wherever a chain passes from one tree to another on the same edge. A
# falling-edge flop already launches half a cycle ahead of the rising-edge flop
# after it, and a latch there would open with the launch and borrow the whole
# path, so none is placed. The latches are kept at their size, so that repair
# buffers their nets instead of swapping them.
set lockup [$db findMaster $lockup_master]
set chain_file [open $out/chains.txt w]
puts $chain_file "# chain position instance kind clock_root edge"
puts $chain_file "# Instances are named as in the netlist, escaped identifiers without their backslash."
set latch_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous ""
  set position 0
  foreach inst $chains($chain) {
    if {$previous ne "" && $root_of($previous) ne $root_of($inst) && $edge($previous) eq $edge($inst)} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$position"]
      lassign [center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      set clock_pin [expr {$edge($previous) eq "falling" ? "CLK_N" : "CLK"}]
      [$latch findITerm GATE_N] connect [[$previous findITerm $clock_pin] getNet]
      set previous_net [output_net $latch Q]
      $latch setDoNotTouch 1
      puts $chain_file "$chain $position [plain_name $latch] lockup $root_of($previous) low"
      incr position
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    puts $chain_file "$chain $position [plain_name $inst] flop $root_of($inst) $edge($inst)"
    incr position
    set previous $inst
  }

  # Drive the scan output from the chain end instead of its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous_net
  puts "scan: chain $chain of $position cells from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $chain_file
puts "scan: $latch_count lockup latches"

# Build a buffer tree on scan_en
# Sinks are split by place into as few groups of at most scan_en_fanout as
# will do, and each group gets a buffer at its centre, level by level up to
# the port.
proc split_by_place {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [center [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [center [$sink getInst]] $axis] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set count [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {($count * ($groups / 2)) / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_by_place [lrange $sorted $first end] $limit]]
}

set buffer_master [$db findMaster $scan_buffer_master]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  lappend sinks $iterm
}
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_en_fanout} {
  set next {}
  set group_index 0
  foreach group [split_by_place $sinks $scan_en_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$group_index"]
    set net [net_of "scan_en_tree_${level}_$group_index"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [center [$sink getInst]] x y
      incr sum_x $x
      incr sum_y $y
      set sink_inst [$sink getInst]
      set kept [$sink_inst isDoNotTouch]
      $sink_inst setDoNotTouch 0
      $sink disconnect
      $sink connect $net
      $sink_inst setDoNotTouch $kept
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_en_net
    lappend next [$buffer findITerm A]
    incr group_index
    incr buffer_count
  }
  set sinks $next
  incr level
}
puts "scan: scan_en tree of $buffer_count buffers in $level levels"
global_connect

# Save
write_db $out/afd.odb
write_def $out/afd.def
write_verilog $out/afd.v
puts "scan: written $out/afd.odb and chain order $out/chains.txt"
