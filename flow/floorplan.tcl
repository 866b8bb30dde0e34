# Sardine-AFD floorplan

source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
set out $env(STAGE_DIR)

# Read views and netlist
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set manufacturing_grid [expr {[[$db getTech] getManufacturingGrid] / double($dbu)}]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Measure cell and macro area
# Flops are counted at the area of their scan twin, which replaces them
# before placement, so that the starting utilization holds scan as built.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set clock_gate_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $name]} {
    incr clock_gate_count
  }
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> base]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin ne "NULL"} {
      set master $twin
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Add the scan_en buffer tree and lockup latches to come
set sinks [expr {$flop_count + $clock_gate_count}]
set buffer_count 0
while {$sinks > $scan_en_fanout} {
  set groups [expr {($sinks + $scan_en_fanout - 1) / $scan_en_fanout}]
  incr buffer_count $groups
  set sinks $groups
}
set scan_extra [expr {$buffer_count * [master_area [$db findMaster $scan_buffer_master]] \
  + 2 * $scan_chain_count * [master_area [$db findMaster $lockup_master]]}]
set cell_area [expr {$cell_area + $scan_extra}]
puts [format "floorplan: %d macros, %.0f um2 of macros" [llength $macros] $macro_area]
puts [format "floorplan: %.0f um2 of cells with %d scan flops and %.0f um2 of scan buffers and latches" \
  $cell_area $flop_count $scan_extra]

# Find the macros by master and place in the netlist
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}
foreach role {line0 line1 line2 line3} {
  set macro($role) [find_macro "*u_hist_$role*"]
}
foreach role {level0 level1} {
  set macro($role) [find_macro "*u_hist_$role*"]
}
foreach role {event0 event1} {
  set macro($role) [find_macro "*u_$role*"]
}

# Put a macro with its top edge just above a grid line
# SRAM tops at 0.8 um above a multiple of 6.9 um have routed to their pins
# where other offsets overflowed there.
proc macro_bottom {top height direction} {
  global macro_grid_pitch macro_top_offset
  set lines [expr {($top - $macro_top_offset) / $macro_grid_pitch}]
  if {$direction eq "down"} {
    set lines [expr {floor($lines + 1e-9)}]
  } else {
    set lines [expr {ceil($lines - 1e-9)}]
  }
  return [expr {$lines * $macro_grid_pitch + $macro_top_offset - $height}]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Size the core
# Taps take a share of the rows, measured on the first pass and refined on the second.
set tap_share 0.0165
for {set pass 1} {$pass <= 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($start_utilization - $tap_share)}]

  # Derive the die from the core and the aspect ratio
  set m $core_margin
  set a $die_aspect
  set b [expr {2.0 * $m * (1.0 + $a)}]
  set die_width [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_area))) / (2.0 * $a)}]
  set die_width [expr {ceil($die_width / 0.01) * 0.01}]
  if {[info exists frozen_die_width]} {
    set die_width $frozen_die_width
  }
  set die_height [snap [expr {$die_width * $die_aspect}] $manufacturing_grid]
  set core_x0 [expr {ceil($m / $site_width) * $site_width}]
  set core_y0 [expr {ceil($m / $row_height) * $row_height}]
  set core_sites [expr {int(floor(($die_width - 2.0 * $core_x0) / $site_width))}]
  set core_rows [expr {int(floor(($die_height - 2.0 * $core_y0) / $row_height))}]
  set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
  set core_y1 [expr {$core_y0 + $core_rows * $row_height}]

  # Undo the taps and macro places of the first pass
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
  source $env(PLATFORM_DIR)/make_tracks.tcl

  # Place the line-histogram macros in the corners
  # Port 0 data (bottom in R0) faces the middle band and port 0 control (left in
  # R0) the centre channel, so port 1 faces the die edge on the other two sides.
  set center_x [expr {($core_x0 + $core_x1) / 2.0}]
  set center_y [expr {($core_y0 + $core_y1) / 2.0}]
  lassign [macro_size $macro(line0)] width height
  set west_x [expr {ceil(($core_x0 + $edge_strip) / $site_width - 1e-9) * $site_width}]
  set east_x [expr {floor(($core_x1 - $edge_strip - $width) / $site_width + 1e-9) * $site_width}]
  set north_y [macro_bottom [expr {$core_y1 - $edge_strip}] $height down]
  set south_y [macro_bottom [expr {$core_y0 + $edge_strip + $height}] $height up]
  set placement(line0) [list $west_x $north_y MY]
  set placement(line1) [list $east_x $north_y R0]
  set placement(line2) [list $west_x $south_y R180]
  set placement(line3) [list $east_x $south_y MX]

  # Place the event macros at the east edge
  # Port 0 control faces west to the arbiter, and the data edges face the
  # gap between them, which holds the dec_* pins.
  lassign [macro_size $macro(event0)] width height
  set x [expr {floor(($core_x1 - $edge_strip - $width) / $site_width + 1e-9) * $site_width}]
  set placement(event0) [list $x [macro_bottom [expr {$center_y + $event_macro_gap / 2.0 + $height}] $height up] R0]
  set placement(event1) [list $x [macro_bottom [expr {$center_y - $event_macro_gap / 2.0}] $height down] MX]

  # Place the level macros as islands in the middle band
  lassign [macro_size $macro(level0)] width height
  set x [snap [expr {$center_x - $width / 2.0}] $site_width]
  set placement(level0) [list $x [macro_bottom [expr {$center_y + $level_macro_gap / 2.0 + $height}] $height up] R0]
  set placement(level1) [list $x [macro_bottom [expr {$center_y - $level_macro_gap / 2.0}] $height down] MX]

  foreach role [array names placement] {
    lassign $placement($role) x y orient
    place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orient -exact
    $macro($role) setPlacementStatus FIRM
  }

  # Cut rows around the macros and place taps
  tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

  # Measure the starting utilization
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "floorplan: pass %d die %.2f x %.2f um, core %.2f x %.2f um, taps %.0f um2, utilization %.2f%%" \
    $pass $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $tap_area [expr {100.0 * $utilization}]]
  set tap_share [expr {$tap_area / ($core_area - $macro_area)}]
}

# Keep the port 1 strips free for the tie-off wires
# Each corner macro faces the die edge on two sides and each event macro on one.
proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set strip_sides(line0) {north west}
set strip_sides(line1) {north east}
set strip_sides(line2) {south west}
set strip_sides(line3) {south east}
set strip_sides(event0) {east}
set strip_sides(event1) {east}
foreach role [lsort [array names strip_sides]] {
  lassign [macro_box $macro($role)] x0 y0 x1 y1
  foreach side $strip_sides($role) {
    switch $side {
      north { set region [list $x0 $y1 $x1 $core_y1] }
      south { set region [list $x0 $core_y0 $x1 $y0] }
      east { set region [list $x1 $y0 $core_x1 $y1] }
      west { set region [list $core_x0 $y0 $x0 $y1] }
    }
    create_blockage -region $region
    puts [format "floorplan: hard blockage %s of %s, %.1f um wide" $side $role \
      [expr {$side in {north south} ? [lindex $region 3] - [lindex $region 1] : [lindex $region 2] - [lindex $region 0]}]]
  }
}

# Block channels narrower than a row pair and soften wide channel mouths
set row_pair [expr {2.0 * $row_height}]
set roles [lsort [array names macro]]
foreach first $roles {
  foreach second $roles {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [macro_box $macro($first)] ax0 ay0 ax1 ay1
    lassign [macro_box $macro($second)] bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > 0} {
      set gap_x0 [expr {min($ax1, $bx1)}]
      set gap_x1 [expr {max($ax0, $bx0)}]
      set span [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
      set channel [list $gap_x0 [lindex $span 0] $gap_x1 [lindex $span 1]]
      set mouths [list [list $gap_x0 [expr {[lindex $span 1] - $channel_mouth_depth}] $gap_x1 [lindex $span 1]] \
        [list $gap_x0 [lindex $span 0] $gap_x1 [expr {[lindex $span 0] + $channel_mouth_depth}]]]
    } elseif {$overlap_x > 0} {
      set gap_y0 [expr {min($ay1, $by1)}]
      set gap_y1 [expr {max($ay0, $by0)}]
      set span [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
      set channel [list [lindex $span 0] $gap_y0 [lindex $span 1] $gap_y1]
      set mouths [list [list [lindex $span 0] $gap_y0 [expr {[lindex $span 0] + $channel_mouth_depth}] $gap_y1] \
        [list [expr {[lindex $span 1] - $channel_mouth_depth}] $gap_y0 [lindex $span 1] $gap_y1]]
    } else {
      continue
    }
    lassign $channel cx0 cy0 cx1 cy1
    set gap [expr {$overlap_y > 0 ? $cx1 - $cx0 : $cy1 - $cy0}]
    if {$gap <= 0} {
      continue
    }
    if {$gap < $row_pair} {
      create_blockage -region $channel
      puts [format "floorplan: hard blockage in the %.1f um channel between %s and %s" $gap $first $second]
    } elseif {$gap < $channel_mouth_limit} {
      foreach mouth $mouths {
        create_blockage -region $mouth -soft
      }
      puts [format "floorplan: soft blockages at the mouths of the %.1f um channel between %s and %s" $gap $first $second]
    }
  }
}

# Keep the clock muxes beside the clock pins
# The legs of det_clk then differ by little, and the tree starts at the die
# edge where pll_clk and xtal_clk enter.
set dbu_box [list [expr {round(($die_width / 2.0 - $clock_region_width / 2.0) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($die_width / 2.0 + $clock_region_width / 2.0) * $dbu)}] [expr {round(($core_y0 + $clock_region_height) * $dbu)}]]
set region [odb::dbRegion_create $block clock_muxes]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$dbu_box
set group [odb::dbGroup_create $region clock_muxes]
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_clocks.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr clock_cells
  }
}
puts "floorplan: $clock_cells clock cells kept in a region at the south centre"

# Keep each histogram controller at its macro
# The region is an L along the port 0 edges, the data edge and the control edge,
# outside the halo. Its depth gives the controller the set density, and on the
# data edge it is capped so that the level macros keep a channel between them.
# Flops count at the area of their scan twin.
proc pin_edge {inst pattern} {
  lassign [macro_box $inst] x0 y0 x1 y1
  foreach side {south north west east} {
    set count($side) 0
  }
  set along {}
  set dbu [[ord::get_db_block] getDefUnits]
  foreach iterm [$inst getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    set distance [dict create south [expr {$y - $y0}] north [expr {$y1 - $y}] west [expr {$x - $x0}] east [expr {$x1 - $x}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    incr count($side)
    lappend along [list $side $x $y]
  }
  set best south
  foreach side {north west east} {
    if {$count($side) > $count($best)} {
      set best $side
    }
  }
  set low inf
  set high -inf
  foreach item $along {
    lassign $item side x y
    if {$side ne $best} {
      continue
    }
    set position [expr {$side in {south north} ? $x : $y}]
    set low [expr {min($low, $position)}]
    set high [expr {max($high, $position)}]
  }
  return [list $best $low $high]
}

# Return the box of depth next to one side of a macro, from low to high along it
proc side_box {inst side low high offset depth} {
  lassign [macro_box $inst] x0 y0 x1 y1
  switch $side {
    south { return [list $low [expr {$y0 - $offset - $depth}] $high [expr {$y0 - $offset}]] }
    north { return [list $low [expr {$y1 + $offset}] $high [expr {$y1 + $offset + $depth}]] }
    west { return [list [expr {$x0 - $offset - $depth}] $low [expr {$x0 - $offset}] $high] }
    east { return [list [expr {$x1 + $offset}] $low [expr {$x1 + $offset + $depth}] $high] }
  }
}

set controller_macro {
  {g_line[0] line0} {g_line[1] line1} {g_line[2] line2} {g_line[3] line3}
  {g_level[0] level0} {g_level[1] level1} {g_event[0] event0} {g_event[1] event1}
}
foreach item $controller_macro {
  lassign $item prefix role
  set inst $macro($role)
  set members {}
  set area 0.0
  foreach cell [$block getInsts] {
    if {[string first "u_engine.$prefix.u_ctrl." [string map {\\ ""} [$cell getName]]] == 0 && ![[$cell getMaster] isBlock]} {
      lappend members $cell
      set master [$cell getMaster]
      if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        set master [$db findMaster sky130_fd_sc_hd__s$base]
      }
      set area [expr {$area + [master_area $master]}]
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: no cells of the $role controller"
  }

  # Find the port 0 edges and the corner where they meet
  lassign [pin_edge $inst {^(din0|dout0)}] data_side data_low data_high
  lassign [pin_edge $inst {^(addr0|csb0|web0|clk0)}] control_side control_low control_high
  if {[lsort [list $data_side $control_side]] ni {{south west} {east south} {north west} {east north}}} {
    error "floorplan: port 0 of $role has data on the $data_side and control on the $control_side edge"
  }
  lassign [macro_box $inst] x0 y0 x1 y1
  set corner_along_data [expr {$control_side eq "west" ? $x0 : ($control_side eq "east" ? $x1 : ($control_side eq "south" ? $y0 : $y1))}]
  set corner_along_control [expr {$data_side eq "west" ? $x0 : ($data_side eq "east" ? $x1 : ($data_side eq "south" ? $y0 : $y1))}]

  # Size the two arms
  set data_span [list [expr {min($corner_along_data, $data_low - $controller_margin)}] [expr {max($corner_along_data, $data_high + $controller_margin)}]]
  set control_span [list [expr {min($corner_along_control, $control_low - $controller_margin)}] [expr {max($corner_along_control, $control_high + $controller_margin)}]]
  set data_length [expr {[lindex $data_span 1] - [lindex $data_span 0]}]
  set control_length [expr {[lindex $control_span 1] - [lindex $control_span 0]}]
  set needed [expr {$area / $controller_density}]
  set data_depth [expr {min($controller_data_depth, $needed / ($data_length + $control_length))}]
  set control_depth [expr {max($data_depth, ($needed - $data_length * $data_depth) / $control_length)}]

  # Stretch the data arm across the corner so that the arms meet
  if {$corner_along_data == [lindex $data_span 0]} {
    lset data_span 0 [expr {[lindex $data_span 0] - $macro_halo - $control_depth}]
  } else {
    lset data_span 1 [expr {[lindex $data_span 1] + $macro_halo + $control_depth}]
  }
  set boxes [list [side_box $inst $data_side {*}$data_span $macro_halo $data_depth] \
    [side_box $inst $control_side {*}$control_span $macro_halo $control_depth]]

  set region [odb::dbRegion_create $block hist_ctrl_$role]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, $core_x0)}]
    set by0 [expr {max($by0, $core_y0)}]
    set bx1 [expr {min($bx1, $core_x1)}]
    set by1 [expr {min($by1, $core_y1)}]
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region hist_ctrl_$role]
  foreach cell $members {
    $group addInst $cell
  }
  puts [format "floorplan: %s controller of %d cells (%.0f um2) kept in an L on the %s and %s edges, %.0f and %.0f um deep" \
    $role [llength $members] $area $data_side $control_side $data_depth $control_depth]
}

# Remove the taps that the hard blockages cover, since no cell may sit there
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "floorplan: $removed taps removed under hard blockages"

# Place the pins
# pll_clk and xtal_clk enter side by side at the south centre, beside the clock mux.
set center_x [expr {$die_width / 2.0}]
place_pin -pin_name pll_clk -layer $pin_layer_vertical -location [list [expr {$center_x - $clock_pin_pitch / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name xtal_clk -layer $pin_layer_vertical -location [list [expr {$center_x + $clock_pin_pitch / 2.0}] 0] -force_to_die_boundary

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

lassign [macro_box $macro(line0)] - west_y0 - -
lassign [macro_box $macro(line2)] - - - west_y1
set_io_pin_constraint -pin_names [port_names {smp_data* smp_valid*}] -region "left:$west_y1-$west_y0"
lassign [macro_box $macro(event1)] - - - east_y0
lassign [macro_box $macro(event0)] - east_y1 - -
set_io_pin_constraint -pin_names [port_names {dec_*}] -region "right:$east_y0-$east_y1"
set_io_pin_constraint -pin_names [port_names {s_axi_*}] \
  -region "top:[expr {$center_x - $north_pin_span / 2.0}]-[expr {$center_x + $north_pin_span / 2.0}]"
set south [port_names {smp_clk axi_clk scan_clk clk_sel *_rst_n test_mode scan_*}]
set_io_pin_constraint -pin_names $south \
  -region "bottom:[expr {$center_x - $south_pin_span / 2.0}]-[expr {$center_x + $south_pin_span / 2.0}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Report and save
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "floorplan: starting utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f, core %.0f um2)" \
  [expr {100.0 * $utilization}] $cell_area $tap_area $macro_area $core_area]
report_design_area
write_db $out/afd.odb
write_def $out/afd.def
puts "floorplan: written $out/afd.odb"
