# Spare cells

# Return the clock domain of a register clock pin, walking up through clock gates and buffers to a clock mux
proc spare_domain {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain cells} $roots {
      if {[$inst getName] in $cells} {
        return $domain
      }
    }
    set input ""
    foreach term {CLK A} {
      set candidate [$inst findITerm $term]
      if {$candidate ne "NULL" && $candidate ne ""} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the registers of the design as {x y domain} in um, sorted by name
proc spare_registers {roots} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set registers {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} {
      set clock [$inst findITerm CLK_N]
    }
    set box [$inst getBBox]
    lappend registers [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}] [spare_domain $clock $roots]]
  }
  return $registers
}

# Return whether a point (um) lies inside any box {x0 y0 x1 y1} grown by a margin
proc spare_inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Choose spots that bring every point within reach, fewest first
# Greedy set cover over a grid of legal spots, then pairs of chosen spots replaced by one spot wherever one reaches
# every point that only the pair reached. Returns the chosen spots as {x y}.
proc spare_cover {points spots reach} {
  set count [llength $spots]
  set covers [lrepeat $count {}]
  set bucket_size $reach
  set index 0
  foreach point $points {
    lassign $point x y
    lappend bucket([expr {int(floor($x / $bucket_size))}],[expr {int(floor($y / $bucket_size))}]) $index
    incr index
  }
  set reached_by [lrepeat [llength $points] {}]
  set spot_index 0
  foreach spot $spots {
    lassign $spot sx sy
    set bx [expr {int(floor($sx / $bucket_size))}]
    set by [expr {int(floor($sy / $bucket_size))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} {
          continue
        }
        foreach index $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
          lassign [lindex $points $index] x y
          if {abs($x - $sx) + abs($y - $sy) <= $reach} {
            lappend near $index
            lset reached_by $index [concat [lindex $reached_by $index] $spot_index]
          }
        }
      }
    }
    lset covers $spot_index $near
    incr spot_index
  }
  set open [lrepeat [llength $points] 1]
  set left 0
  foreach spots_of_point $reached_by {
    if {[llength $spots_of_point] > 0} {
      incr left
    }
  }
  set gains {}
  foreach near $covers {
    lappend gains [llength $near]
  }
  set chosen {}
  while {$left > 0} {
    set best -1
    set best_gain 0
    set index 0
    foreach gain $gains {
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if {$best < 0} {
      break
    }
    lappend chosen $best
    foreach point_index [lindex $covers $best] {
      if {![lindex $open $point_index]} {
        continue
      }
      lset open $point_index 0
      incr left -1
      foreach spot_index [lindex $reached_by $point_index] {
        lset gains $spot_index [expr {[lindex $gains $spot_index] - 1}]
      }
    }
  }

  # The greedy order leaves pairs of spots whose own points one spot can reach: replace each such pair, nearest
  # pairs first, until none is left
  set held [lrepeat [llength $points] 0]
  foreach spot_index $chosen {
    foreach point_index [lindex $covers $spot_index] {
      lset held $point_index [expr {[lindex $held $point_index] + 1}]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set pairs {}
    set count [llength $chosen]
    for {set a 0} {$a < $count} {incr a} {
      lassign [lindex $spots [lindex $chosen $a]] ax ay
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        lassign [lindex $spots [lindex $chosen $b]] bx by
        set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
        if {$distance <= 2 * $reach} {
          lappend pairs [list $distance [lindex $chosen $a] [lindex $chosen $b]]
        }
      }
    }
    foreach pair [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pairs]]] {
      lassign $pair distance first second
      # Points that no chosen spot but the pair reaches
      set own [dict create]
      foreach spot_index [list $first $second] {
        foreach point_index [lindex $covers $spot_index] {
          dict incr own $point_index
        }
      }
      set need {}
      dict for {point_index times} $own {
        if {[lindex $held $point_index] == $times} {
          lappend need $point_index
        }
      }
      set found -1
      if {[llength $need] > 0} {
        foreach spot_index [lindex $reached_by [lindex $need 0]] {
          lassign [lindex $spots $spot_index] sx sy
          set all 1
          foreach point_index $need {
            lassign [lindex $points $point_index] x y
            if {abs($x - $sx) + abs($y - $sy) > $reach} {
              set all 0
              break
            }
          }
          if {$all} {
            set found $spot_index
            break
          }
        }
        if {$found < 0} {
          continue
        }
      }
      # Replace the pair (a pair that reaches no point of its own just goes)
      set kept {}
      foreach spot_index $chosen {
        if {$spot_index != $first && $spot_index != $second} {
          lappend kept $spot_index
        }
      }
      foreach spot_index [list $first $second] {
        foreach point_index [lindex $covers $spot_index] {
          lset held $point_index [expr {[lindex $held $point_index] - 1}]
        }
      }
      if {$found >= 0} {
        lappend kept $found
        foreach point_index [lindex $covers $found] {
          lset held $point_index [expr {[lindex $held $point_index] + 1}]
        }
      }
      set chosen $kept
      set merged 1
      break
    }
  }
  return [lmap spot_index $chosen {lindex $spots $spot_index}]
}

# Build the free intervals of every row, in sites, from the placed cells and the kept-out boxes
# Rows split by macros come as several segments at one height: the gaps between them count as taken. Cells of the
# padded master keep a site free on either side. A cell lies wholly inside a region or wholly outside it, so rows
# that cross a region's edge are taken over its width.
proc spare_free_rows {keep_out padded} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set heights [lsort -integer [dict keys $segments]]
  set row_height [expr {[lindex $heights 1] - [lindex $heights 0]}]
  set y0 [lindex $heights 0]
  set rows {}
  array unset taken
  set index 0
  foreach y $heights {
    set parts [lsort -integer -index 0 [dict get $segments $y]]
    lassign [lindex $parts 0] x0 - site orient
    set x1 [lindex $parts end 1]
    lappend rows [list $y $x0 $x1 $site $orient]
    set taken($index) {}
    set previous $x0
    foreach part $parts {
      if {[lindex $part 0] > $previous} {
        lappend taken($index) [list $previous [lindex $part 0]]
      }
      set previous [lindex $part 1]
    }
    incr index
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq $padded ? [lindex $rows 0 3] : 0}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      set index [expr {($y - $y0) / $row_height}]
      if {$index >= 0 && $index < [llength $rows]} {
        lappend taken($index) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
      }
    }
  }
  foreach box $keep_out {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set first [expr {int(floor(($box_y0 * $dbu - $y0) / $row_height))}]
    set last [expr {int(ceil(($box_y1 * $dbu - $y0) / $row_height)) - 1}]
    for {set index [expr {max(0, $first)}]} {$index <= $last && $index < [llength $rows]} {incr index} {
      lappend taken($index) [list [expr {round($box_x0 * $dbu)}] [expr {round($box_x1 * $dbu)}]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set first [expr {int(floor(double([$box yMin] - $y0) / $row_height))}]
      set last [expr {int(ceil(double([$box yMax] - $y0) / $row_height)) - 1}]
      for {set index [expr {max(0, $first)}]} {$index <= $last && $index < [llength $rows]} {incr index} {
        set row_y [expr {$y0 + $index * $row_height}]
        if {$row_y >= [$box yMin] && $row_y + $row_height <= [$box yMax]} {
          lappend taken($index) [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
        } else {
          lappend taken($index) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set ::spare_rows $rows
  set ::spare_row_height $row_height
  array unset ::spare_taken
  foreach index [array names taken] {
    set ::spare_taken($index) [lsort -integer -index 0 $taken($index)]
  }
}

# Find the free spot nearest {x y} (dbu) for a cell of the given width with padding, in sites; returns
# {distance x row_index} or {}
proc spare_find_spot {x y width pad max_rows} {
  set row_height $::spare_row_height
  set y0 [lindex $::spare_rows 0 0]
  set centre_row [expr {int(floor(($y - $y0) / double($row_height)))}]
  set best {}
  for {set offset 0} {$offset <= $max_rows} {incr offset} {
    foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
      if {$index < 0 || $index >= [llength $::spare_rows]} {
        continue
      }
      lassign [lindex $::spare_rows $index] row_y row_x0 row_x1 site
      set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$best ne "" && $row_distance >= [lindex $best 0]} {
        continue
      }
      set need [expr {($width + 2 * $pad) * $site}]
      set intervals [expr {[info exists ::spare_taken($index)] ? $::spare_taken($index) : {}}]
      set start $row_x0
      foreach interval [concat $intervals [list [list $row_x1 $row_x1]]] {
        lassign $interval taken_x0 taken_x1
        set gap_end [expr {min($taken_x0, $row_x1)}]
        if {$gap_end - $start >= $need} {
          set want [expr {$x - $width * $site / 2 - $pad * $site}]
          set left [expr {max($start, min($want, $gap_end - $need))}]
          set left [expr {$row_x0 + int(ceil(($left - $row_x0) / double($site))) * $site}]
          if {$left + $need <= $gap_end} {
            set cell_x [expr {$left + $pad * $site}]
            set distance [expr {abs($cell_x + $width * $site / 2 - $x) + $row_distance}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $cell_x $index]
            }
          }
        }
        set start [expr {max($start, $taken_x1)}]
      }
    }
  }
  return $best
}

# Create a cell at the free spot nearest {x y} (dbu) and mark it taken; returns the instance
# A cell inside a region joins the region's group, since the legalizer keeps other cells out of it.
proc spare_place {name master_name x y pad} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set site [[lindex [$block getRows] 0] getSite]
  set width [expr {[$master getWidth] / [$site getWidth]}]
  set spot [spare_find_spot $x $y $width $pad 40]
  if {$spot eq ""} {
    error "spares: no room for $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $spot distance cell_x index
  lassign [lindex $::spare_rows $index] row_y row_x0 row_x1 site_width orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach region_box [$region getBoundaries] {
      if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] && [$box yMin] >= [$region_box yMin] \
        && [$box yMax] <= [$region_box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  set taken [expr {[info exists ::spare_taken($index)] ? $::spare_taken($index) : {}}]
  lappend taken [list [expr {$cell_x - $pad * $site_width}] [expr {$cell_x + ($width + $pad) * $site_width}]]
  set ::spare_taken($index) [lsort -integer -index 0 $taken]
  return $inst
}

# Tie every input of a spare cell, the reset high and the rest low
proc spare_tie {inst low high} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
    }
  }
}

# Create a tie cell with its two nets
proc spare_tie_cell {name master x y} {
  set block [ord::get_db_block]
  set tie [spare_place $name $master $x $y 1]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setDoNotTouch 1
  return [list $low $high]
}

# Return the boxes (um) that spares keep out of: macros with a margin, placement blockages and the middle band of
# every channel narrower than the limit between two macros
proc spare_keep_out {margin channel_limit band} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set boxes {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
        [expr {[$box yMax] / $dbu}]]
      lappend macros $macro
      lassign $macro x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
      [expr {[$box yMax] / $dbu}]]
  }
  foreach first $macros {
    foreach second $macros {
      if {[lsort [list $first $second]] ne [list $first $second] || $first eq $second} {
        continue
      }
      lassign $first ax0 ay0 ax1 ay1
      lassign $second bx0 by0 bx1 by1
      set low_y [expr {max($ay0, $by0)}]
      set high_y [expr {min($ay1, $by1)}]
      set low_x [expr {max($ax0, $bx0)}]
      set high_x [expr {min($ax1, $bx1)}]
      if {$high_y > $low_y} {
        set gap0 [expr {min($ax1, $bx1)}]
        set gap1 [expr {max($ax0, $bx0)}]
        if {$gap1 > $gap0 && $gap1 - $gap0 < $channel_limit} {
          set middle [expr {($gap0 + $gap1) / 2.0}]
          lappend boxes [list [expr {$middle - $band / 2.0}] $low_y [expr {$middle + $band / 2.0}] $high_y]
        }
      } elseif {$high_x > $low_x} {
        set gap0 [expr {min($ay1, $by1)}]
        set gap1 [expr {max($ay0, $by0)}]
        if {$gap1 > $gap0 && $gap1 - $gap0 < $channel_limit} {
          set middle [expr {($gap0 + $gap1) / 2.0}]
          lappend boxes [list $low_x [expr {$middle - $band / 2.0}] $high_x [expr {$middle + $band / 2.0}]]
        }
      }
    }
  }
  return $boxes
}

# Return the legal spots of a grid over the core (um)
proc spare_spots {keep_out pitch margin} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / $dbu + $margin}]
  set y0 [expr {[$core yMin] / $dbu + $margin}]
  set x1 [expr {[$core xMax] / $dbu - $margin}]
  set y1 [expr {[$core yMax] / $dbu - $margin}]
  set spots {}
  for {set x $x0} {$x <= $x1} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y <= $y1} {set y [expr {$y + $pitch}]} {
      if {![spare_inside $x $y $keep_out $margin]} {
        lappend spots [list $x $y]
      }
    }
  }
  return $spots
}

# Return the registers that lack a whole logic group within reach, or two spare flops of their clock within reach
# Groups and flops are read from the spare instances by name.
proc spare_uncovered {registers logic_count logic_reach flop_reach} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set groups [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set point [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    if {[regexp {^spare_logic([0-9]+)_[0-9]+$} [$inst getName] -> group]} {
      dict lappend groups $group $point
    } elseif {[regexp {^spare_([a-z]+_clk)[0-9]+_flop[0-9]+$} [$inst getName] -> domain]} {
      lappend flops [list {*}$point $domain]
    }
  }
  set logic_missing {}
  set flop_missing {}
  foreach register $registers {
    lassign $register x y domain
    set found 0
    dict for {group points} $groups {
      if {[llength $points] < $logic_count} {
        continue
      }
      set found 1
      foreach point $points {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) > $logic_reach} {
          set found 0
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      lappend logic_missing $register
    }
    set near 0
    foreach flop $flops {
      lassign $flop px py flop_domain
      if {$flop_domain eq $domain && abs($px - $x) + abs($py - $y) <= $flop_reach} {
        incr near
      }
    }
    if {$near < 2} {
      lappend flop_missing $register
    }
  }
  return [list $logic_missing $flop_missing]
}

# Remove the spare groups that other groups make redundant
# A later round adds whole groups for a few registers, and the greedy cover can leave a group whose registers all
# reach another one. A group goes when every register that reaches it also reaches another group that stays (two
# flops of its clock for a flop group), within the reach less a margin, since legalizing can still move the cells.
# Groups with the fewest registers are tried first.
proc spare_prune {registers logic_count logic_reach flop_reach margin} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set members [dict create]
  set logic_points [dict create]
  set flop_points [dict create]
  set flop_domain [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set point [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    if {[regexp {^(spare_logic[0-9]+)_([0-9]+|tie)$} [$inst getName] -> group index]} {
      dict lappend members $group $inst
      if {$index ne "tie"} {
        dict lappend logic_points $group $point
      }
    } elseif {[regexp {^(spare_([a-z]+_clk)[0-9]+)_(flop[0-9]+|gate|tie)$} [$inst getName] -> group domain part]} {
      dict lappend members $group $inst
      dict set flop_domain $group $domain
      if {[string match flop* $part]} {
        dict lappend flop_points $group $point
      }
    }
  }

  # Find for every register the groups within reach and within the reach less the margin
  set reach_of [dict create]
  set depend [dict create]
  set index 0
  foreach register $registers {
    lassign $register x y domain
    set near {}
    set firm {}
    dict for {group points} $logic_points {
      if {[llength $points] < $logic_count} {
        continue
      }
      set far 0.0
      foreach point $points {
        lassign $point px py
        set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
        if {$far > $logic_reach} {
          break
        }
      }
      if {$far <= $logic_reach} {
        lappend near $group
        dict lappend depend $group $index
      }
      if {$far <= $logic_reach - $margin} {
        lappend firm $group
      }
    }
    dict for {group points} $flop_points {
      if {[dict get $flop_domain $group] ne $domain} {
        continue
      }
      set count 0
      set firm_count 0
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance <= $flop_reach} {
          incr count
        }
        if {$distance <= $flop_reach - $margin} {
          incr firm_count
        }
      }
      if {$count > 0} {
        lappend near $group
        dict lappend depend $group $index
      }
      if {$firm_count > 0} {
        lappend firm [list $group $firm_count]
      }
    }
    dict set reach_of $index $firm
    incr index
  }

  # Try the groups, fewest registers first
  set order {}
  dict for {group insts} $members {
    set count [expr {[dict exists $depend $group] ? [llength [dict get $depend $group]] : 0}]
    lappend order [list $group $count]
  }
  set removed [dict create]
  foreach item [lsort -integer -index 1 [lsort -dictionary -index 0 $order]] {
    set group [lindex $item 0]
    set flop_group [dict exists $flop_domain $group]
    set keep 0
    if {[dict exists $depend $group]} {
      foreach index [dict get $depend $group] {
        set others 0
        foreach entry [dict get $reach_of $index] {
          lassign $entry other count
          if {$other eq $group || [dict exists $removed $other] || [dict exists $flop_domain $other] != $flop_group} {
            continue
          }
          incr others [expr {$flop_group ? $count : 1}]
        }
        if {$others < ($flop_group ? 2 : 1)} {
          set keep 1
          break
        }
      }
    }
    if {!$keep} {
      dict set removed $group 1
    }
  }

  # Destroy the removed groups with their nets
  set cells 0
  dict for {group flag} $removed {
    foreach inst [dict get $members $group] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_} [$net getName]]} {
          set nets([$net getName]) $net
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  foreach name [array names nets] {
    if {[llength [$nets($name) getITerms]] == 0} {
      $nets($name) setDoNotTouch 0
      odb::dbNet_destroy $nets($name)
    }
  }
  return [list [dict size $removed] $cells]
}
