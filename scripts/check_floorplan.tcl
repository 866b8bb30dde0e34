# Floorplan and scan targets

set settings [file join [file dirname [file normalize [info script]]] .. flow settings]
if {[info exists env(FLOW_SETTINGS)]} {
  set settings $env(FLOW_SETTINGS)
}
source [file join $settings common.tcl]
source [file join $settings floorplan.tcl]
source [file join $settings place.tcl]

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
set spares {}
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
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set repair_area [expr {$repair_area + $area}]
    incr repair_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "check_floorplan: %d macros, %d cells, %d of them from timing repair and %d spares" \
  [llength $macros] [llength $cells] $repair_count [llength $spares]]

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

# Check the spare cells
# Every register needs a whole logic group within reach and two spare flops of its own clock within reach. The
# clock of a register is found by walking up its clock net through gates and buffers to a clock mux.
proc clock_domain {iterm} {
  global spare_clock_roots
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain roots} $spare_clock_roots {
      if {[$inst getName] in $roots} {
        return $domain
      }
    }
    set next ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && $pin ne ""} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

set registers {}
set groups [dict create]
set group_masters [dict create]
set spare_flops {}
set tie_faults {}
set open_faults {}
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        set ok [expr {$driver ne "NULL" && $driver ne "" && [[[$driver getInst] getMaster] getName] eq $spare_tie_master}]
        set pin [[$iterm getMTerm] getName]
        set clock [expr {$pin eq "CLK" && $master in [list $spare_flop_master $spare_gate_master]}]
        if {!$ok && !$clock} {
          lappend tie_faults $name/$pin
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $master ni [list $spare_tie_master $spare_gate_master]} {
        lappend open_faults "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {[regexp {^spare_logic([0-9]+)_[0-9]+$} $name -> group]} {
      dict lappend groups $group [centre $inst]
      dict lappend group_masters $group $master
    } elseif {[regexp {^spare_([a-z]+_clk)[0-9]+_flop[0-9]+$} $name -> named]} {
      set domain [clock_domain [$inst findITerm CLK]]
      if {$domain ne $named} {
        result 0 "spare flop $name is clocked from [expr {$domain eq "" ? "no clock mux" : $domain}]"
      }
      lappend spare_flops [list {*}[centre $inst] $domain]
    }
    continue
  }
  if {![regexp {__s?df} $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    set clock_pin [$inst findITerm CLK_N]
  }
  lappend registers [list $name {*}[centre $inst] [clock_domain $clock_pin]]
}
result [expr {[llength $tie_faults] == 0}] "spare inputs tied through tie cells ([llength $tie_faults] not: [lrange $tie_faults 0 4])"
result [expr {[llength $open_faults] == 0}] "spare outputs open ([llength $open_faults] connected: [lrange $open_faults 0 4])"

set mix [lsort $spare_logic_cells]
set whole {}
dict for {group masters} $group_masters {
  if {[lsort $masters] eq $mix} {
    lappend whole $group
  }
}
result [expr {[llength $whole] == [dict size $groups] && [llength $whole] > 0}] \
  "[llength $whole] of [dict size $groups] spare logic groups hold the whole mix of [llength $mix] cells"

set taps [llength [lsearch -all -exact [lmap inst $cells {[$inst getMaster] getType}] CORE_WELLTAP]]
set placed [expr {[llength $cells] + [llength $macros] - $taps}]
set share [expr {100.0 * [llength $spares] / $placed}]
result [expr {$share >= 1.0 && $share <= 3.0}] [format "%d spare cells, %.2f%% of %d placed instances, against 1%% to 3%%" \
  [llength $spares] $share $placed]

set no_domain 0
set logic_short {}
set flop_short {}
foreach group [dict keys $groups] {
  set alone($group) 0
}
foreach register $registers {
  lassign $register name x y domain
  if {$domain eq ""} {
    incr no_domain
    continue
  }
  set near_groups {}
  foreach group $whole {
    set reached 1
    foreach point [dict get $groups $group] {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) > $spare_logic_reach} {
        set reached 0
        break
      }
    }
    if {$reached} {
      lappend near_groups $group
    }
  }
  if {[llength $near_groups] == 0} {
    lappend logic_short $name
  } elseif {[llength $near_groups] == 1} {
    incr alone([lindex $near_groups 0])
  }
  set near 0
  foreach flop $spare_flops {
    lassign $flop px py flop_domain
    if {$flop_domain eq $domain && abs($px - $x) + abs($py - $y) <= $spare_flop_reach} {
      incr near
    }
  }
  if {$near < 2} {
    lappend flop_short $name
  }
}
result [expr {$no_domain == 0 && [llength $registers] > 0}] "[llength $registers] registers, $no_domain of no known clock"
result [expr {[llength $logic_short] == 0}] [format "registers without a whole spare logic group within %.0f um: %d %s" \
  $spare_logic_reach [llength $logic_short] [lrange $logic_short 0 2]]
result [expr {[llength $flop_short] == 0}] [format "registers without two spare flops of their clock within %.0f um: %d %s" \
  $spare_flop_reach [llength $flop_short] [lrange $flop_short 0 2]]
set sole {}
foreach group [array names alone] {
  lappend sole [list $group $alone($group)]
}
set sole [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $sole]]
if {[llength $sole] > 0} {
  puts "check_floorplan: spare logic group spare_logic[lindex $sole 0 0] is the only one in reach of [lindex $sole 0 1] registers"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
