# det_clk tree

# The tree is built by query from the placed sinks: a trunk of strong buffers from the root beside the clock mux
# up the channel east of the level macros, branches from each trunk station to the taps of its band, and leaf
# buffers at clusters of sinks. Every clock gate hangs on a branch as a tap of its own, so a gated register sees
# the gate in place of a tap buffer. Each SRAM gate stands beside its macro clock pin on a trunk of its own. Taps
# that come out early are padded with delay cells at their inputs.

proc tree_dbu {} {
  return [[ord::get_db_block] getDefUnits]
}

# Return {x y} of a pin in database units
proc tree_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a cell passes the clock on: a clock gate, or a buffer, inverter or delay cell of the tree or of a repair
# Repairs put plain buffers on long clock nets, and a walk that stopped there would take the buffer for a sink.
proc tree_passes {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|bufinv|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|s?dlclkp)_[0-9]+$} \
    $master]
}

# Return the bounding box {xmin ymin xmax ymax} of items {ref x y ...}
proc tree_extent {items} {
  set first [lindex $items 0]
  lassign [lrange $first 1 2] xmin ymin
  set xmax $xmin
  set ymax $ymin
  foreach item $items {
    lassign [lrange $item 1 2] x y
    set xmin [expr {min($xmin, $x)}]
    set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  return [list $xmin $ymin $xmax $ymax]
}

proc tree_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Split items into groups of at most count items and at most span half-perimeter (um)
# Each cut halves the longer side of the group at the item that gives both parts a whole number of groups.
proc tree_split {items count span} {
  set total [llength $items]
  lassign [tree_extent $items] xmin ymin xmax ymax
  set width [expr {$xmax - $xmin}]
  set height [expr {$ymax - $ymin}]
  if {$total <= 1 || ($total <= $count && ($width + $height) <= $span * [tree_dbu])} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set parts [expr {max(2, int(ceil(double($total) / $count)))}]
  set left [expr {max(1, min($total - 1, int(round($total * floor($parts / 2.0) / $parts))))}]
  return [concat [tree_split [lrange $sorted 0 [expr {$left - 1}]] $count $span] \
    [tree_split [lrange $sorted $left end] $count $span]]
}

# Split items in two at the widest gap along the longer side of their spread, with a fifth of them or more on
# each side; returns {low high gap}, the gap in database units
proc tree_split_at_gap {items} {
  lassign [tree_extent $items] xmin ymin xmax ymax
  set axis [expr {($xmax - $xmin) >= ($ymax - $ymin) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set total [llength $sorted]
  set first [expr {max(1, $total / 5)}]
  set best $first
  set best_gap -1
  for {set index $first} {$index <= $total - $first} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best $index
    }
  }
  return [list [lrange $sorted 0 [expr {$best - 1}]] [lrange $sorted $best end] $best_gap]
}

# Move a load pin onto a net
proc tree_move {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Place a clock buffer at {x y} in database units, driven from a net; returns {instance output_net}
proc tree_buffer {name master point input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  set master_obj [$inst getMaster]
  $inst setLocation [expr {$x - [$master_obj getWidth] / 2}] [expr {$y - [$master_obj getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set input [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    set name_pin [[$iterm getMTerm] getName]
    if {$name_pin eq "A"} {
      $iterm connect $input_net
    } elseif {$name_pin eq "X"} {
      $iterm connect $net
    }
  }
  return [list $inst $net]
}

# Put leaf buffers on clusters of sinks; returns items {A-pin x y} of the leaf buffers
proc tree_leaves {prefix sinks net master count span} {
  set leaves {}
  set index 0
  foreach group [tree_split $sinks $count $span] {
    set point [tree_centroid $group]
    lassign [tree_buffer ${prefix}_leaf_$index $master $point $net] inst leaf_net
    foreach item $group {
      tree_move [lindex $item 0] $leaf_net
    }
    lappend leaves [list [$inst findITerm A] {*}$point [llength $group]]
    incr index
  }
  return $leaves
}

# Drive groups of items from new buffers on a net; returns items {A-pin x y} of the new buffers
proc tree_group {prefix items net master count span} {
  set buffers {}
  set index 0
  foreach group [tree_split $items $count $span] {
    set point [tree_centroid $group]
    lassign [tree_buffer ${prefix}_$index $master $point $net] inst group_net
    foreach item $group {
      tree_move [lindex $item 0] $group_net
    }
    lappend buffers [list [$inst findITerm A] {*}$point [llength $group]]
    incr index
  }
  return $buffers
}

# Move a point in database units out of any macro, to the nearest side of the macro's halo
proc tree_legal_point {point} {
  global tree_macro_halo
  lassign $point x y
  set halo [expr {round($tree_macro_halo * [tree_dbu])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Return {{x y} side} for a cell of the given master just outside the halo of a macro, on the edge nearest a pin
# A side whose spot lies in a hard blockage or outside the core is skipped, since the legalizer would move the
# cell far from it. The corner macros' port 1 pins face the die edge strip, so their gates go round the corner.
proc tree_macro_side {pin master} {
  global tree_macro_halo
  set block [ord::get_db_block]
  set dbu [tree_dbu]
  set box [[$pin getInst] getBBox]
  set core [$block getCoreArea]
  lassign [tree_point $pin] x y
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set clear [expr {round($tree_macro_halo * $dbu) + $dbu}]
  set along_x [expr {min(max($x, [$box xMin] + $half_width), [$box xMax] - $half_width)}]
  set along_y [expr {min(max($y, [$box yMin] + $half_height), [$box yMax] - $half_height)}]
  set sides [list [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
    [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
  foreach item [lsort -integer -index 1 $sides] {
    set side [lindex $item 0]
    switch $side {
      west { set point [list [expr {[$box xMin] - $clear - $half_width}] $along_y] }
      east { set point [list [expr {[$box xMax] + $clear + $half_width}] $along_y] }
      south { set point [list $along_x [expr {[$box yMin] - $clear - $half_height}]] }
      north { set point [list $along_x [expr {[$box yMax] + $clear + $half_height}]] }
    }
    lassign $point px py
    set x0 [expr {$px - $half_width}]
    set x1 [expr {$px + $half_width}]
    set y0 [expr {$py - $half_height}]
    set y1 [expr {$py + $half_height}]
    set legal [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]}]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && $x1 > [$area xMin] && $x0 < [$area xMax] && $y1 > [$area yMin] && $y0 < [$area yMax]} {
        set legal 0
      }
    }
    if {$legal} {
      return [list $point $side]
    }
  }
  error "tree: no legal spot beside [[$pin getInst] getName] for the gate of its [[$pin getMTerm] getName] pin"
}

# Build the det_clk tree below the root pin
# Returns the region items {pin x y sinks}: the inputs of the region drivers, where delay cells can go.
proc build_det_clk_tree {root_pin} {
  global tree_leaf_master tree_leaf_count tree_leaf_span tree_tap_master tree_gate_leaves tree_trunk_master
  global tree_gate_grow_count tree_gate_grow_wire tree_gate_grow_fanout
  global tree_region_count tree_region_span tree_gate_region_count tree_gate_region_span tree_trunk_gate_sinks
  global tree_main_roots tree_gate_wire tree_sram_gate_reach tree_sram_far_gate tree_trunk_gate_wire tree_hub_gate
  global tree_spare_gates tree_trunk_gate tree_gate_split_sinks tree_gate_split_spread tree_gate_split_gap
  set block [ord::get_db_block]
  set dbu [tree_dbu]
  lassign [split $root_pin /] root_name root_term
  set root_inst [$block findInst $root_name]
  set root_net [[$root_inst findITerm $root_term] getNet]

  # Sort the loads of the root into registers, macros, clock gates and spare clock gates
  set sinks {}
  set gates {}
  set spare_gates {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $tree_spare_gates [$inst getName]]} {
      lappend spare_gates $inst
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend sinks [list $iterm {*}[tree_point $iterm]]
    }
  }
  puts "tree: [llength $sinks] sinks, [llength $gates] clock gates and [llength $spare_gates] spare gates on [$root_net getName]"

  # Find the SRAM gates, whose output drives a macro clock pin
  set ::tree_sram_gates {}
  set register_gates {}
  set sram_pins [dict create]
  foreach gate $gates {
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
    if {$macro_pin eq ""} {
      lappend register_gates $gate
    } else {
      dict set sram_pins $gate $macro_pin
      lappend ::tree_sram_gates [list [$gate getName] "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
    }
  }

  # Split each large gate whose registers lie far apart between it and a copy with the same enable
  # One gate over a wide spread needs a buffer and two levels of leaves below it and ends late, as a correlator
  # gate's 946 registers did in two clusters 200 um apart, so each side of the widest gap along the longer side of
  # the spread gets a gate of its own. A split at the middle left one half across both clusters.
  # A half is split again at a gap wider than tree_gate_split_gap: the lane 1 correlator's registers lay in three
  # clusters in the layout of the burst-end change, and the upper half, across a 547 um gap, came out 0.27 ns wide.
  set split_gates {}
  set resplits 0
  set queue [lmap gate $register_gates {list $gate 0}]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] gate half
    set queue [lrange $queue 1 end]
    lappend split_gates $gate
    set gate_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gate_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend gated [list $iterm {*}[tree_point $iterm]]
      }
    }
    lassign [tree_extent $gated] xmin ymin xmax ymax
    set spread [expr {($xmax - $xmin + $ymax - $ymin) / double($dbu)}]
    if {$half} {
      if {[llength $gated] < $tree_trunk_gate_sinks} {
        continue
      }
      set halves [tree_split_at_gap $gated]
      if {[lindex $halves 2] / double($dbu) <= $tree_gate_split_gap} {
        continue
      }
    } elseif {[llength $gated] < $tree_gate_split_sinks || $spread < $tree_gate_split_spread} {
      continue
    } else {
      set halves [tree_split_at_gap $gated]
    }
    set suffix [expr {$half ? "_split[incr resplits]" : "_split"}]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]$suffix]
    foreach term {CLK GATE SCE} {
      [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set clone_net [odb::dbNet_create $block [$gate_net getName]$suffix]
    [$clone findITerm GCLK] connect $clone_net
    foreach item [lindex $halves 1] {
      tree_move [lindex $item 0] $clone_net
    }
    lassign [tree_legal_point [tree_centroid [lindex $halves 1]]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    $clone setDoNotTouch [$gate isDoNotTouch]
    set split_gates [lrange $split_gates 0 end-1]
    lappend queue [list $gate 1] [list $clone 1]
    puts [format "tree: %s split, %d of its %d sinks over %.0f um moved to %s (gap %.0f um)" [$gate getName] \
      [llength [lindex $halves 1]] [llength $gated] $spread [$clone getName] [expr {[lindex $halves 2] / double($dbu)}]]
  }
  set register_gates $split_gates

  # Put leaf buffers on the ungated sinks
  set leaves [tree_leaves det_tree_root $sinks $root_net $tree_leaf_master $tree_leaf_count $tree_leaf_span]

  # Build leaves under each clock gate, and move the gate to their centre
  # A gate with many leaves, or with leaves far apart, drives one buffer beside it, which drives the leaves
  # through mid-level buffers, so that the weak gate sees a short wire.
  set gate_items {}
  set index 0
  foreach gate $register_gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gate_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend gated [list $iterm {*}[tree_point $iterm]]
      }
    }
    set gate_leaves [tree_leaves det_tree_gate${index} $gated $gate_net $tree_leaf_master $tree_leaf_count $tree_leaf_span]
    set point [tree_legal_point [tree_centroid $gate_leaves]]
    set levels 0
    set wire 0
    foreach leaf $gate_leaves {
      set wire [expr {$wire + abs([lindex $leaf 1] - [lindex $point 0]) + abs([lindex $leaf 2] - [lindex $point 1])}]
    }
    set wire [expr {$wire / double($dbu)}]
    if {[llength $gate_leaves] > $tree_gate_leaves || $wire > $tree_gate_wire} {
      # One buffer beside the gate for every group of leaves that a buffer drives straight: with a mid level under
      # each, the lane 0 correlator routed up to 0.07 ns over the window (layout of the burst-end change)
      set outs [expr {int(ceil(double([llength $gate_leaves]) / $tree_gate_grow_count))}]
      set out_index 0
      foreach group [tree_split $gate_leaves [expr {int(ceil(double([llength $gate_leaves]) / $outs))}] 1e9] {
        set out_point [list [lindex $point 0] [expr {[lindex $point 1] + $out_index * 3 * $dbu}]]
        lassign [tree_buffer det_tree_gate${index}_out$out_index $tree_tap_master $out_point $gate_net] out_inst out_net
        foreach leaf $group {
          tree_move [lindex $leaf 0] $out_net
        }
        set levels [expr {max($levels, 1 + [tree_grow det_tree_gate${index}_mid$out_index $out_net $out_point $group \
          $tree_gate_grow_count $tree_gate_grow_wire $tree_gate_grow_fanout])}]
        incr out_index
      }
    }
    set master [$gate getMaster]
    lassign $point x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2 - 3 * $dbu}]
    # A small gate with one level over a long spread takes a trunk on the late root buffer (kind 3)
    set kind [expr {[llength $gated] >= $tree_trunk_gate_sinks || $levels >= 2 ? 1
                    : $levels >= 1 && $wire > $tree_trunk_gate_wire ? 3 : 0}]
    lappend gate_items [list [$gate findITerm CLK] $x $y [llength $gated] $kind]
    puts [format "tree: %s clocks %d sinks through %d leaves (%.0f um away) and %d levels" [$gate getName] \
      [llength $gated] [llength $gate_leaves] $wire $levels]
    incr index
  }

  # Place each SRAM gate beside its macro clock pin, and feed it like a leaf buffer
  # The gate drives the pin directly, so the pin sits one gate behind the leaf inputs of its region, about as late
  # as the registers there. The port 1 pins of the corner macros lie in the die-edge strips, so their gates stand
  # round the corner, about 430 um from the pin. Each of them gets a stronger gate for the longer wire and a trunk
  # of its own, which reaches it earlier than a region would.
  dict for {gate macro_pin} $sram_pins {
    lassign [tree_macro_side $macro_pin [$gate getMaster]] point side
    lassign $point x y
    lassign [tree_point $macro_pin] pin_x pin_y
    set far [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > $tree_sram_gate_reach}]
    if {$far} {
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $tree_sram_far_gate]
      $gate setDoNotTouch $kept
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    if {$far} {
      lappend gate_items [list [$gate findITerm CLK] $x $y 1 2]
    } else {
      lappend leaves [list [$gate findITerm CLK] $x $y 1]
    }

    # Join the region that holds the point, since the legalizer keeps every other cell out of it
    set region none
    foreach group [$block getGroups] {
      foreach box [[$group getRegion] getBoundaries] {
        if {$region eq "none" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $group addInst $gate
          set region [$group getName]
        }
      }
    }
    puts [format "tree: SRAM gate %s (%s) at (%.1f, %.1f) on the %s edge of %s, %.1f um from its %s pin, region %s" \
      [$gate getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $side [[$macro_pin getInst] getName] \
      [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] [[$macro_pin getMTerm] getName] $region]
  }

  # Put two buffers on the root: one drives the root buffers of the large gates' trunks, the other the rest
  # The mux NAND is a small cell, and buffers of their own keep its load to two inputs. With every trunk on one
  # buffer of 14 loads, the large gates and the shared trunk's gates routed up to 0.07 ns over the window (layout
  # of the burst-end change).
  set root_point [tree_point [$root_inst findITerm $root_term]]
  lassign $root_point root_x root_y
  set mux_net $root_net
  lassign [tree_buffer det_tree_root $tree_trunk_master [list $root_x [expr {$root_y + 4 * $dbu}]] $root_net] \
    root_buffer root_net
  lassign [tree_buffer det_tree_root_trunks $tree_trunk_master [list $root_x [expr {$root_y + 8 * $dbu}]] $mux_net] \
    trunks_root trunks_root_net
  set root_y [expr {$root_y + 8 * $dbu}]

  # Give each large gate a trunk of its own from the root
  # A gate clocks its registers through a buffer and two more levels, so a large one needs det_clk earlier than
  # the leaves around it, and so does a smaller one whose registers lie far enough apart for two levels, or for one
  # level over a long spread. Each chain starts at a root buffer of its own and has an even number of inverters.
  set ::tree_chain_count 0
  set ::tree_hub_taps {}
  set drivers {}
  set small_gates {}
  set trunk 1
  set late_root_net ""
  set gates_start [list $root_x [expr {$root_y + 4 * $dbu}]]
  lassign [tree_buffer det_tree_root_gates $tree_trunk_master $gates_start $root_net] gates_buffer gates_net
  foreach item $gate_items {
    if {[lindex $item 4] == 0} {
      # Make the gates on the shared trunk strong ones
      # They drive their leaves straight, and as weak gates their branches routed up to 0.13 ns later than the
      # estimate (run s15). Stronger gates alone routed worse (run s16), since they load the trunk's last inverter
      # more; with the tree's long nets spaced in routing they brought the top of the window in (trial r03).
      set gate [[lindex $item 0] getInst]
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $tree_hub_gate]
      $gate setDoNotTouch $kept
      lappend small_gates [lrange $item 0 3]
      continue
    }

    # Make the register gates on trunks of their own strong ones
    # The lane 0 correlator gate's registers routed 0.085 ns later than the tree stage gave, 7 ps over the window
    # (run s24), and feeding that gate from higher up its trunk made it later (run s25).
    if {[lindex $item 4] == 1 || [lindex $item 4] == 3} {
      set gate [[lindex $item 0] getInst]
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $tree_trunk_gate]
      $gate setDoNotTouch $kept
    }

    # Hang the trunks of the far SRAM gates and of the small one-level gates on one buffer of their own
    # Every trunk buffer on the root buffer delays every sink, and these gates end before the latest sinks. The
    # eight arbiter decision gates, whose 14 registers each spread over 1,000 to 1,200 um in the layout of the
    # burst-end change, put 20 trunks on the root buffer, and the correlator gates then came 0.3 ns late.
    set source_net $trunks_root_net
    if {[lindex $item 4] >= 2} {
      if {$late_root_net eq ""} {
        lassign [tree_buffer det_tree_root_late $tree_trunk_master [list $root_x $root_y] $root_net] \
          late_root late_root_net
      }
      set source_net $late_root_net
    }
    set start [list [expr {$root_x + $trunk * 6 * $dbu}] [expr {$root_y + 4 * $dbu}]]
    lassign [tree_buffer det_tree_root_$trunk $tree_trunk_master $start $source_net] trunk_buffer trunk_net
    lassign [tree_chain $trunk_net $start 0 [lrange $item 1 2] 0] end_net end_point
    tree_move [lindex $item 0] $end_net
    lappend drivers [list [lindex $item 0] {*}[lrange $item 1 3]]
    puts "tree: [[[lindex $item 0] getInst] getName] on trunk $trunk, $::tree_chain_count chain inverters so far"
    incr trunk
  }

  # Group the leaves and the other gates into regions
  set leaf_regions [tree_split $leaves $tree_region_count $tree_region_span]
  set regions [concat $leaf_regions [tree_split $small_gates $tree_gate_region_count $tree_gate_region_span]]
  set region_items {}
  set gate_region_items {}
  set index 0
  foreach region $regions {
    set item [list $index {*}[tree_legal_point [tree_centroid $region]] [llength $region]]
    if {$index >= [llength $leaf_regions]} {
      lappend gate_region_items [list {*}$item 1]
    } else {
      lappend region_items [list {*}$item 0]
    }
    incr index
  }
  puts "tree: [llength $leaves] leaves and [llength $small_gates] gates in [llength $regions] regions"

  # Run a trunk of its own to the centre of the other gates, and chains from there
  lassign [tree_extent $gate_region_items] gx0 gy0 gx1 gy1
  set hub [tree_legal_point [list [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]]]
  lassign [tree_chain $gates_net $gates_start 0 $hub] hub_net hub_point hub_polarity
  set ends [tree_route $hub_net $hub_point $hub_polarity $gate_region_items]

  # Run inverter chains to every region, from a root buffer for each part of the die
  set side 0
  foreach part [tree_split $region_items [expr {int(ceil([llength $region_items] / double($tree_main_roots)))}] 1e9] {
    set start [list [expr {$root_x - (6 + 6 * $side) * $dbu}] [expr {$root_y + 4 * $dbu}]]
    lassign [tree_buffer det_tree_root_main$side $tree_trunk_master $start $root_net] root_buffer start_net
    set ends [concat $ends [tree_route $start_net $start 0 $part]]
    incr side
  }
  foreach end $ends {
    lassign $end region_index net point polarity
    set members [lindex $regions $region_index]
    set name det_tree_region_$region_index
    if {$region_index >= [llength $leaf_regions]} {
      foreach member $members {
        tree_move [lindex $member 0] $net
        lappend drivers $member
        lappend ::tree_hub_taps [lindex $member 0]
      }
      puts [format "tree: gate region %d at (%.1f, %.1f) with %d gates" $region_index \
        [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [llength $members]]
      continue
    }
    if {$polarity} {
      lassign [tree_inverter $name $::tree_spine_master $point $net] driver driver_net
    } else {
      lassign [tree_buffer $name $tree_trunk_master $point $net] driver driver_net
    }
    foreach member $members {
      tree_move [lindex $member 0] $driver_net
    }
    set levels [tree_grow ${name}_branch $driver_net $point $members]
    set count 0
    foreach member $members {
      incr count [lindex $member 3]
    }
    lappend drivers [list [$driver findITerm A] {*}$point $count]
    puts [format "tree: region %d at (%.1f, %.1f) with %d leaves and gates, %d levels" $region_index \
      [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [llength $members] $levels]
  }

  # Hang each spare gate beside its nearest leaf buffer, on the leaf's input net
  # The gate then clocks its pair about as late as the leaf clocks its registers. As gates of their own on the
  # gates' trunk, the spares doubled its regions and put the latest register at 3.92 ns.
  foreach gate $spare_gates {
    set pin [$gate findITerm CLK]
    lassign [tree_point $pin] x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf leaf_pin leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $leaf_pin $distance]
      }
    }
    tree_move $pin [[lindex $nearest 0] getNet]
  }
  puts "tree: [llength $spare_gates] spare gates beside their nearest leaves"
  puts "tree: $::tree_chain_count chain inverters"
  return $drivers
}

# Run inverter chains from a net at a point to the regions
# The regions are halved along the longer side of their spread, a chain runs to the centre of each half, and each
# half is split again from there. A half that lies beside the branch point needs no chain and is split on the
# same net, but only once, so that no branch net drives more than three chains. Returns {region net point
# polarity} at the end of every chain.
proc tree_route {net point polarity regions {passed 0}} {
  global tree_spine_pitch
  if {[llength $regions] == 1} {
    set region [lindex $regions 0]
    lassign [tree_chain $net $point $polarity [lrange $region 1 2] [expr {1 - [lindex $region 4]}]] net point polarity
    return [list [list [lindex $region 0] $net $point $polarity]]
  }
  lassign [tree_extent $regions] xmin ymin xmax ymax
  set axis [expr {($xmax - $xmin) >= ($ymax - $ymin) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $regions]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  set targets {}
  set distances {}
  foreach half $halves {
    set weight 0
    set x 0.0
    set y 0.0
    foreach region $half {
      set weight [expr {$weight + [lindex $region 3]}]
      set x [expr {$x + [lindex $region 1] * [lindex $region 3]}]
      set y [expr {$y + [lindex $region 2] * [lindex $region 3]}]
    }
    set target [tree_legal_point [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]]
    lappend targets $target
    lappend distances [expr {abs([lindex $target 0] - [lindex $point 0]) + abs([lindex $target 1] - [lindex $point 1])}]
  }
  set pitch [expr {$tree_spine_pitch * [tree_dbu]}]
  set nearer [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
  set ends {}
  foreach half $halves target $targets distance $distances index {0 1} {
    if {[llength $half] == 1} {
      set ends [concat $ends [tree_route $net $point $polarity $half]]
      continue
    }
    if {!$passed && $index == $nearer && $distance < $pitch / 2} {
      set ends [concat $ends [tree_route $net $point $polarity $half 1]]
      continue
    }
    lassign [tree_chain $net $point $polarity $target -1 1] half_net half_point half_polarity
    set ends [concat $ends [tree_route $half_net $half_point $half_polarity $half]]
  }
  return $ends
}

# Run a chain of inverters from a net at a point to a target; returns {net point polarity} at its end
# With sense 0 or 1 the chain ends with det_clk in that sense (1 for inverted), taking the count of inverters
# nearest to the distance over the pitch. With least set, it has at least that many, so that a busy branch point
# drives the first inverters of its chains and nothing else.
proc tree_chain {net point polarity target {sense -1} {least 0}} {
  global tree_spine_master tree_spine_pitch
  set dbu [tree_dbu]
  lassign $point x0 y0
  lassign $target x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set exact [expr {$distance / ($tree_spine_pitch * $dbu)}]
  set stages [expr {max($least, int(round($exact)))}]
  if {$sense >= 0 && ($polarity + $stages) % 2 != $sense} {
    set stages [expr {$stages == 0 || $exact > $stages ? $stages + 1 : $stages - 1}]
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set stage_point [tree_legal_point [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
      [expr {round($y0 + ($y1 - $y0) * $fraction)}]]]
    lassign [tree_inverter det_tree_chain_$::tree_chain_count $tree_spine_master $stage_point $net] inst net
    incr ::tree_chain_count
    set polarity [expr {1 - $polarity}]
    set point $stage_point
  }
  return [list $net $point $polarity]
}

# Place a clock inverter at {x y} in database units, driven from a net; returns {instance output_net}
proc tree_inverter {name master point input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  set master_obj [$inst getMaster]
  $inst setLocation [expr {$x - [$master_obj getWidth] / 2}] [expr {$y - [$master_obj getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Drive items from a net through a balanced tree of buffers
# The depth is the least that keeps each driver to count loads and fanout groups, and every branch gets that
# depth, so the items see the same number of buffers. Each group's buffer stands at the group's centre, or part
# way towards it where the centre is far. Returns the number of levels.
proc tree_grow {prefix net point items {count 0} {wire_limit 0} {fanout 0} {depth -1}} {
  global tree_tap_master tree_grow_wire tree_grow_reach tree_grow_count tree_grow_fanout
  set dbu [tree_dbu]
  if {$count == 0} {
    set count $tree_grow_count
    set wire_limit $tree_grow_wire
    set fanout $tree_grow_fanout
  }
  lassign $point px py
  if {$depth < 0} {
    set wire 0
    foreach item $items {
      set wire [expr {$wire + abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
    }
    set depth 0
    if {[llength $items] > $count || $wire > $wire_limit * $dbu} {
      set depth 1
      while {[llength $items] > $count * pow($fanout, $depth)} {
        incr depth
      }
    }
  }
  if {$depth == 0 || [llength $items] == 0} {
    return 0
  }
  set size [expr {int(ceil(double([llength $items]) / $fanout))}]
  set groups [tree_split $items $size 1e9]
  set index 0
  foreach group $groups {
    lassign [tree_centroid $group] cx cy
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    set reach [expr {$tree_grow_reach * $dbu}]
    if {$distance > $reach} {
      set fraction [expr {double($reach) / $distance}]
      set cx [expr {round($px + ($cx - $px) * $fraction)}]
      set cy [expr {round($py + ($cy - $py) * $fraction)}]
    }
    lassign [tree_buffer ${prefix}_$index $tree_tap_master [list $cx $cy] $net] inst group_net
    foreach item $group {
      tree_move [lindex $item 0] $group_net
    }
    tree_grow ${prefix}_$index $group_net [list $cx $cy] $group $count $wire_limit $fanout [expr {$depth - 1}]
    incr index
  }
  return $depth
}

# Return the register and macro clock pins below a tree pin, as STA pin names
# Antenna diodes that repair put on tree nets are no sinks.
proc tree_sinks_below {iterm} {
  set found {}
  set queue [list $iterm]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![tree_passes $master]} {
      lappend found "[$inst getName]/[[$pin getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return $found
}

# Return {earliest latest} of the middle of early and late arrival at the pins, in acquisition at ss
# det_clk reaches the tree's sinks, and pll_clk the leg enable flops.
proc tree_arrivals {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene acq_ss -digits 4 $pin}
    if {![regexp {\((\S+) \^\) r (\S+):(\S+) f} $text -> clock early late]} {
      error "tree: no clock arrival at $pin"
    }
    set middle [expr {($early + $late) / 2.0}]
    set low [expr {min($low, $middle)}]
    set high [expr {max($high, $middle)}]
  }
  return [list $low $high]
}

# Return at most count pins spread evenly over a list
proc tree_sample {pins count} {
  set total [llength $pins]
  if {$total <= $count} {
    return $pins
  }
  set sample {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sample [lindex $pins [expr {$index * $total / $count}]]
  }
  return $sample
}

# Pad the taps with delay cells until the middle of each tap's sinks, or its earliest sink, reaches the target
# The first cell in front of a tap is a buffer that drives the tap's heavy input. Delay cells then go in front of
# that buffer, where they see a light load and add what their tables say. Each round puts one cell in front of
# every tap still short by more than the smallest step, chosen by the shortfall, and then estimates the wires again.
# Padded by its earliest sink, a tap keeps its latest sink below the ceiling.
proc tree_pad_taps {taps target {name det_tree_delay} {by middle} {ceiling 1e9}} {
  global tree_delay_cells tree_pad_driver tree_pad_driver_step
  set dbu [tree_dbu]
  set tap_sinks {}
  set pad_pins {}
  foreach tap $taps {
    set sinks [tree_sinks_below [lindex $tap 0]]
    lappend tap_sinks [expr {$by eq "middle" ? [tree_sample $sinks 12] : $sinks}]
    lappend pad_pins [lindex $tap 0]
  }
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set padded 0
    set index 0
    foreach tap $taps sinks $tap_sinks {
      set pin [lindex $pad_pins $index]
      incr index
      lassign [tree_arrivals $sinks] low high
      set short [expr {min($target - ($by eq "middle" ? ($low + $high) / 2.0 : $low), $ceiling - $high)}]
      set master ""
      if {$pin eq [lindex $tap 0]} {
        if {$short >= $tree_pad_driver_step} {
          set master $tree_pad_driver
        }
      } else {
        foreach {step cell} $tree_delay_cells {
          if {$short >= $step} {
            set master $cell
            break
          }
        }
      }
      if {$master eq ""} {
        continue
      }
      set inst [$pin getInst]
      set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      insert_buffer -load_pins [list $pin_name] -buffer_cell $master -buffer_name $name \
        -net_name $name -location [list [expr {[lindex $tap 1] / double($dbu)}] \
        [expr {[lindex $tap 2] / double($dbu) + 5.0}]]
      $inst setDoNotTouch $kept
      if {$pin eq [lindex $tap 0]} {
        set driver [[[$pin getNet] getFirstOutput] getInst]
        lset pad_pins [expr {$index - 1}] [$driver findITerm A]
      }
      incr padded
    }
    if {$padded == 0} {
      break
    }
    incr added $padded
    estimate_parasitics -placement
  }
  return $added
}

# Report the spread of every tap at ss
proc tree_report_taps {taps} {
  set lows {}
  foreach tap $taps {
    set pin [lindex $tap 0]
    set sinks [tree_sinks_below $pin]
    lassign [tree_arrivals [tree_sample $sinks 12]] low high
    puts [format "tree: tap %-48s %5d sinks %.3f to %.3f ns" [[$pin getInst] getName] [llength $sinks] $low $high]
  }
}

# Report each SRAM gate: its place, and the arrival at its input and at its macro pin at ss
proc tree_report_sram_gates {} {
  set block [ord::get_db_block]
  set dbu [tree_dbu]
  foreach item $::tree_sram_gates {
    lassign $item gate_name pin_name
    set gate [$block findInst $gate_name]
    lassign [tree_point [$gate findITerm GCLK]] x y
    set macro_pin [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
    lassign [tree_point $macro_pin] pin_x pin_y
    lassign [tree_arrivals [list "$gate_name/CLK"]] gate_arrival
    lassign [tree_arrivals [list $pin_name]] pin_arrival
    puts [format "tree: SRAM gate %s at (%.1f, %.1f), %.1f um from %s, input %.3f ns, pin %.3f ns" $gate_name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] \
      $pin_name $gate_arrival $pin_arrival]
  }
}

# Delay the free sinks of a builder's tree to its gated branches
# The tree builder balances each gated branch apart from the root net, so registers clocked straight from the
# root's tree come out a gate and a leaf buffer early. Walking down from the root through clock buffers, every
# group of registers on one net that arrives more than the tolerance before the mean of the gated branches gets a
# buffer of its own, and delay cells go in front of that buffer until the group reaches that mean. The gates keep
# their place on the tree, so the gated branches do not move. Returns the number of cells added.
proc tree_balance_gated {clock root_pin tolerance buffer} {
  set block [ord::get_db_block]
  set dbu [tree_dbu]
  lassign [split $root_pin /] root_name root_term
  set root_net [[[$block findInst $root_name] findITerm $root_term] getNet]
  set gates {}
  set groups [dict create]
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master]} {
        lappend gates $load
      } elseif {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkdlybuf* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict lappend groups [$net getName] "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  if {[llength $gates] == 0} {
    puts "cts: $clock has no clock gate on its tree, and is left as built"
    return 0
  }
  set middles {}
  foreach gate $gates {
    lassign [tree_arrivals [tree_sample [tree_sinks_below $gate] 12]] low high
    lappend middles [expr {($low + $high) / 2.0}]
  }
  set target [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
  set taps {}
  set added 0
  dict for {net_name pins} $groups {
    lassign [tree_arrivals [tree_sample $pins 12]] low high
    set middle [expr {($low + $high) / 2.0}]
    if {$middle >= $target - $tolerance} {
      continue
    }
    set items {}
    foreach pin $pins {
      lappend items [concat [list $pin] [tree_point [$block findITerm $pin]]]
    }
    lassign [tree_centroid $items] x y
    # Scan lockup latches on the net are under dont_touch and move with the registers that launch into them
    set kept {}
    foreach pin $pins {
      set inst [[$block findITerm $pin] getInst]
      lappend kept [list $inst [$inst isDoNotTouch]]
      $inst setDoNotTouch 0
    }
    insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name ${clock}_balance -net_name ${clock}_balance \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach item $kept {
      [lindex $item 0] setDoNotTouch [lindex $item 1]
    }
    incr added
    set group_buffer [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
    lappend taps [list [$group_buffer findITerm A] $x $y [llength $pins]]
    puts [format "cts: %s: %d registers on %s at %.3f ns, %.3f ns before the gated branches" $clock \
      [llength $pins] $net_name $middle [expr {$target - $middle}]]
  }
  if {$added == 0} {
    return 0
  }
  estimate_parasitics -placement
  incr added [tree_pad_taps $taps $target ${clock}_balance_delay]
  puts [format "cts: %s: free registers delayed to %.3f ns with %d cells" $clock $target $added]
  return $added
}

# Return the middle of early and late arrival of the rising clock edge at a pin, in a scene
# Behind an odd number of inverters the rising clock edge arrives as a falling one.
proc tree_edge_arrival {pin {scene acq_ss}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  foreach line [split $text "\n"] {
    if {![regexp {^\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  error "tree: no clock arrival at $pin"
}

# Walk the ungated part of a tree from a driver pin
# Returns {net driver polarity sinks} for every net reached through clock buffers, inverters and delay cells, where
# sinks counts the loads that are not such cells (registers, macros and clock gates).
proc tree_nets {driver} {
  set found {}
  set queue [list [list $driver 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] output polarity
    set queue [lrange $queue 1 end]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match *clkinv* $master]} {
        lappend queue [list [$inst findITerm Y] [expr {1 - $polarity}]]
      } elseif {[string match *clkbuf* $master] || [string match *clkdlybuf* $master]} {
        lappend queue [list [$inst findITerm X] $polarity]
      } else {
        incr sinks
      }
    }
    lappend found [list $net $output $polarity $sinks]
  }
  return $found
}

# Return the cells of a tree that drive its sinks, as {instance sink_pins}
# Clock gates are passed through. A cell whose output reaches a register, latch or macro clock pin is a leaf.
# Antenna diodes are skipped: taken for sinks, a diode on a feed buffer's long net, timed at the net's 2.15 ns,
# had the ECO pad that buffer twice and put its gate's registers at 3.66 ns.
proc tree_leaf_cells {driver} {
  set leaves {}
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[tree_passes $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue $pin
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list [$output getInst] $sinks]
    }
  }
  return $leaves
}

# Feed the late taps from higher up their own branch
# A tap's own delay, from its input to the middle of its sinks, is a gate, its buffer and mid-levels, or a region
# driver and its branches, and it sets where the tap's branch must leave the tree. A tap whose latest sink comes out
# after the ceiling is fed by a buffer beside the first inverter of the pair above it, from
# that pair's input: the buffer takes the place of two inverters, about 0.2 ns. A tap still late in the next round
# moves its buffer up by one more pair, unless the buffer would then stand beyond the reach from the tap: a buffer
# two pairs up stood 1,900 um from its tap, whose routed wire reached it at 0.756 ns of slew against the 0.75 ns
# limit, while those of the arbiter's gates, about 1,650 um away, stayed inside it (trial t25). Slew and load are repaired after each round, since the repair buffers the long wires that a
# feed buffer drives. Returns the number of moves.
proc tree_feed_taps {taps ceiling master rounds {reach 1e9}} {
  set dbu [tree_dbu]
  if {![info exists ::tree_feed_count]} {
    set ::tree_feed_count 0
  }
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set late 0
    foreach tap $taps {
      set pin [lindex $tap 0]
      lassign [tree_arrivals [tree_sinks_below $pin]] low high
      set middle [expr {($low + $high) / 2.0}]
      if {$high <= $ceiling} {
        continue
      }
      set inst [$pin getInst]
      set input [tree_edge_arrival "[$inst getName]/[[$pin getMTerm] getName]"]

      # Climb two inverters above the tap, or above its feed buffer
      set net [$pin getNet]
      set feed ""
      set driver [[$net getFirstOutput] getInst]
      if {[string match det_tree_feed_* [$driver getName]]} {
        set feed $driver
        set net [[$feed findITerm A] getNet]
      }
      set pair {}
      set above $net
      foreach step {1 2} {
        set output [$above getFirstOutput]
        if {$output eq "NULL"} {
          break
        }
        set driver [$output getInst]
        if {![string match det_tree_* [$driver getName]] || ![string match *clkinv* [[$driver getMaster] getName]]} {
          break
        }
        lappend pair $driver
        set above [[$driver findITerm A] getNet]
      }
      if {[llength $pair] != 2} {
        puts [format "tree: tap %s at %.3f ns (own delay %.3f ns) has no inverter pair above it" \
          [$inst getName] $middle [expr {$middle - $input}]]
        continue
      }
      # Leave a gate on a trunk of its own whose pair starts that trunk, since a feed there drives the trunk's whole
      # wire. The lane 0 correlator gate, fed beside its trunk's root buffer, took a 0.31 ns slew at its input and
      # came 0.14 ns later than through its two inverters (layout of the burst-end change).
      set source [$above getFirstOutput]
      if {$source ne "NULL" && [string match {det_tree_root_[0-9]*} [[$source getInst] getName]]} {
        puts [format "tree: tap %s at %.3f ns stays, the pair above it starts its own trunk" [$inst getName] $middle]
        continue
      }
      set net $above
      lassign [tree_point [[lindex $pair 1] findITerm A]] x y
      set point [list $x [expr {$y + 5 * $dbu}]]
      lassign [tree_point $pin] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        if {[tree_trunk_tap $pin]} {
          puts [format "tree: tap %s at %.3f ns takes a trunk of its own, a feed above %s would stand %.0f um from it" \
            [$inst getName] $middle [[lindex $pair 1] getName] $distance]
          incr late
        } else {
          puts [format "tree: tap %s at %.3f ns stays, a feed above %s would stand %.0f um from it" [$inst getName] \
            $middle [[lindex $pair 1] getName] $distance]
        }
        continue
      }
      if {$feed eq ""} {
        lassign [tree_buffer det_tree_feed_$::tree_feed_count $master $point $net] feed feed_net
        incr ::tree_feed_count
        tree_move $pin $feed_net
      } else {
        set feed_input [$feed findITerm A]
        $feed_input disconnect
        $feed_input connect $net
        set width [[$feed getMaster] getWidth]
        set height [[$feed getMaster] getHeight]
        $feed setLocation [expr {$x - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
      }
      puts [format "tree: tap %s at %.3f ns (own delay %.3f ns) fed by %s above %s" [$inst getName] $middle \
        [expr {$middle - $input}] [$feed getName] [[lindex $pair 1] getName]]
      incr late
    }
    if {$late == 0} {
      break
    }
    incr moved $late
    tree_remove_idle
    detailed_placement
    repair_design
    detailed_placement
    estimate_parasitics -placement
  }
  return $moved
}

# Give a late tap a trunk of its own from the late root buffer, once
# A tap on the gates' shared trunk that no feed can reach stays late when that trunk carries many gates: with the
# eight arbiter decision gates on it (layout of the dark-burst change), 31 gates and 63 feeds put four register
# gates of the CSR bank and the AXI answer gate 0.06 to 0.12 ns over the window. A trunk of its own reaches such a
# tap early, and the tap is then padded up into the band. Returns 1 if the trunk was built.
proc tree_trunk_tap {pin} {
  global tree_trunk_master
  set dbu [tree_dbu]
  set block [ord::get_db_block]
  if {![info exists ::tree_trunked]} {
    set ::tree_trunked {}
  }
  set late_root [$block findInst det_tree_root_late]
  if {$late_root eq "NULL" || [lsearch -exact $::tree_trunked [$pin getInst]] >= 0} {
    return 0
  }
  lappend ::tree_trunked [$pin getInst]
  lassign [tree_point [$late_root findITerm X]] root_x root_y
  set index [llength $::tree_trunked]
  set start [list [expr {$root_x - $index * 6 * $dbu}] $root_y]
  lassign [tree_buffer det_tree_root_tap$index $tree_trunk_master $start [[$late_root findITerm X] getNet]] \
    trunk_buffer trunk_net
  lassign [tree_chain $trunk_net $start 0 [tree_point $pin] 0] end_net
  tree_move $pin $end_net
  tree_remove_idle
  return 1
}

# Return the nets of the tree below a driver pin, through clock buffers, inverters and gates, whose pins span at
# least the given half-perimeter (um)
proc tree_long_nets {driver span} {
  set dbu [tree_dbu]
  set long {}
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [tree_point $output] x0 y0
    set x1 $x0
    set y1 $y0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [tree_point $load] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[tree_passes $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue $pin
          }
        }
      }
    }
    if {($x1 - $x0) + ($y1 - $y0) >= $span * $dbu} {
      lappend long $net
    }
  }
  return $long
}

# Remove the tree cells that drive nothing, as long as there are any
proc tree_remove_idle {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match det_tree_* [$inst getName]]} {
        continue
      }
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output eq "" || $output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        continue
      }
      puts "tree: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# Write the window of every sink below the root in each scene, and return {low high} over them
proc tree_window {root_pin scenes report} {
  set block [ord::get_db_block]
  lassign [split $root_pin /] root_name root_term
  set net [[[$block findInst $root_name] findITerm $root_term] getNet]
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend sinks {*}[tree_sinks_below $load]
    }
  }
  set stream [open $report w]
  set all_low 1e9
  set all_high -1e9
  foreach scene $scenes {
    set low 1e9
    set high -1e9
    foreach sink $sinks {
      set arrival [tree_edge_arrival $sink $scene]
      if {$arrival < $low} {
        set low $arrival
        set low_pin $sink
      }
      if {$arrival > $high} {
        set high $arrival
        set high_pin $sink
      }
    }
    set line [format "%s: %d sinks %.3f to %.3f ns, skew %.3f ns, earliest %s, latest %s" $scene [llength $sinks] \
      $low $high [expr {$high - $low}] $low_pin $high_pin]
    puts "tree: window $line"
    puts $stream $line
    set all_low [expr {min($all_low, $low)}]
    set all_high [expr {max($all_high, $high)}]
  }
  close $stream
  return [list $all_low $all_high]
}
