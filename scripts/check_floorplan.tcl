# Floorplan and scan targets

set settings [file join [file dirname [file normalize [info script]]] .. flow settings]
if {[info exists env(FLOW_SETTINGS)]} {
  set settings $env(FLOW_SETTINGS)
}
source [file join $settings common.tcl]
source [file join $settings floorplan.tcl]

set passed 0
set failed 0

# Record one result
proc result {ok message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: pass $message"
  } else {
    incr failed
    puts "check_floorplan: FAIL $message"
  }
}

# Read the placed design
# A DEF is read in preference to a database, because only a DEF is read alike by every layout tool.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
if {[info exists env(PLACED_DEF)] && $env(PLACED_DEF) ne ""} {
  puts "check_floorplan: reading $env(PLACED_DEF)"
  read_def $env(PLACED_DEF)
} else {
  puts "check_floorplan: reading $env(PLACED_ODB)"
  read_db $env(PLACED_ODB)
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set margin 0.001
  return [expr {$ax0 < $bx1 - $margin && $bx0 < $ax1 - $margin && $ay0 < $by1 - $margin && $by0 < $ay1 - $margin}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Sort the instances
# Cells that the placer's timing repair added are counted apart, so that the figure stays the one at the start of
# placement.
set macros {}
set cells {}
set cell_area 0.0
set repair_area 0.0
set repair_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[$inst getSourceType] eq "TIMING"} {
    set repair_area [expr {$repair_area + $area}]
    incr repair_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "check_floorplan: %d macros, %d cells, %d of them from timing repair" \
  [llength $macros] [llength $cells] $repair_count]

# Check the starting utilization
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target_utilization 46.0
result [expr {abs(100.0 * $start_utilization - $target_utilization) < 1e-6}] \
  [format "utilization setting %.1f%% against %.1f%%" [expr {100.0 * $start_utilization}] $target_utilization]
result [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "starting utilization %.2f%% within a point of %.1f%% (timing repair adds %.2f%%)" \
    $utilization $target_utilization [expr {100.0 * $repair_area / $core_area}]]

# Check the die aspect
set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
result [expr {abs($aspect - 1.5) <= 0.005}] \
  [format "die %.2f x %.2f um, height over width %.4f against 1.5" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# Check macro orientations
# These are the orientations that the floorplan plans, which put each macro's port 0 towards the logic.
set planned {
  line0 {*u_hist_line0* MY {north west}}
  line1 {*u_hist_line1* R0 {north east}}
  line2 {*u_hist_line2* R180 {south west}}
  line3 {*u_hist_line3* MX {south east}}
  level0 {*u_hist_level0* R0 {}}
  level1 {*u_hist_level1* MX {}}
  event0 {*u_event0* R0 {east}}
  event1 {*u_event1* MX {east}}
}
result [expr {[llength $macros] == [dict size $planned]}] "[llength $macros] macros against [dict size $planned]"
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [box_um [$blockage getBBox]]
  }
}
dict for {role plan} $planned {
  lassign $plan pattern orientation strip_sides
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "macro $role: [llength $found] instances match $pattern"
    continue
  }
  set inst [lindex $found 0]
  result [expr {[$inst getOrient] eq $orientation}] "macro $role [$inst getName] is [$inst getOrient], planned $orientation"

  # Check the halo
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  set intruders {}
  foreach cell $cells {
    if {[overlaps [box_um [$cell getBBox]] $halo]} {
      lappend intruders [$cell getName]
    }
  }
  result [expr {[llength $intruders] == 0}] \
    "macro $role: [llength $intruders] cells inside its $macro_halo um halo [lrange $intruders 0 4]"

  # Check the strips to the core edge
  foreach side $strip_sides {
    switch $side {
      north { set strip [list $x0 $y1 $x1 $core_y1] }
      south { set strip [list $x0 $core_y0 $x1 $y0] }
      east { set strip [list $x1 $y0 $core_x1 $y1] }
      west { set strip [list $core_x0 $y0 $x0 $y1] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
    set covered 0
    foreach box $hard_blockages {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $sx0 + 0.001 && $by0 <= $sy0 + 0.001 && $bx1 >= $sx1 - 0.001 && $by1 >= $sy1 - 0.001} {
        set covered 1
      }
    }
    result [expr {$width >= $edge_strip - 0.001 && $covered}] \
      [format "macro %s: %s strip %.1f um wide, hard blockage %s" $role $side $width [expr {$covered ? "present" : "missing"}]]
  }
}

# Check pin sides and layers
set pin_errors {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match smp_data* $name] || [string match smp_valid* $name]} {
    set want [list west $pin_layer_horizontal]
  } elseif {[string match dec_* $name]} {
    set want [list east $pin_layer_horizontal]
  } elseif {[string match s_axi_* $name]} {
    set want [list north $pin_layer_vertical]
  } else {
    set want [list south $pin_layer_vertical]
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend pin_errors "$name unplaced"
    continue
  }
  incr pin_count
  foreach box $boxes {
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 <= $die_x0 + 0.001} {
      set side west
    } elseif {$x1 >= $die_x1 - 0.001} {
      set side east
    } elseif {$y1 >= $die_y1 - 0.001} {
      set side north
    } elseif {$y0 <= $die_y0 + 0.001} {
      set side south
    } else {
      set side inside
    }
    set have [list $side [[$box getTechLayer] getName]]
    if {$have ne $want} {
      lappend pin_errors "$name on $have, planned $want"
    }
  }
}
result [expr {[llength $pin_errors] == 0}] \
  "$pin_count signal pins, [llength $pin_errors] off their side or layer [lrange $pin_errors 0 4]"

# Check the routing layers in the settings
set top_level [[$tech findLayer met4] getRoutingLevel]
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set top [lindex [split $range -] end]
  set layer [$tech findLayer $top]
  result [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}] "$setting $range ends at or below met4"
}

# Trace the scan chains
# Each chain is followed from its scan_in pin through scan data pins and lockup latches to its scan_out pin. Timing
# repair may have put buffers, delay cells or inverters (bufinv among them) on a link, so those are followed too
# and the inversions counted.
proc chain_next {net {inverted 0}} {
  global lockup_master
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($master eq $lockup_master && $pin eq "D")} {
      lappend found [list cell $inst $inverted]
    } elseif {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master] \
      && $pin eq "A"} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_next $out $inverted]
      }
    } elseif {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_next $out [expr {!$inverted}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $chain: no scan_in\[$chain\] net"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set last ""
  set end ""
  set error ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set error "[llength $next] successors on net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$inverted} {
      set error "an odd number of inverters before [$object getName]"
      break
    }
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set master [[$object getMaster] getName]
    if {$master ne $lockup_master} {
      incr flops
      set last [$object getName]
    }
    set out [$object findITerm Q]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      set error "[$object getName] drives no net"
      break
    }
    set net [$out getNet]
  }
  if {$error ne "" || $end ne "scan_out\[$chain\]"} {
    result 0 "chain $chain: broken after $flops flops ($error, end $end)"
    continue
  }
  lappend lengths $flops
  result [expr {![string match {*stage_q\[0\]*} $last]}] "chain $chain: $flops flops to $end, last $last"
}
result [expr {[llength $lengths] == 8 && $scan_chain_count == 8}] "[llength $lengths] complete chains against 8"
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {$shortest > 0 && $longest - $shortest <= 1}] "chain lengths $shortest to $longest flops"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
