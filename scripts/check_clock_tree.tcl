# det_clk latency, skew, duty cycle and clock slew

# Settings come from the environment, so that openroad and sta take the same script:
#   CLOCK_DEF or CLOCK_NETLIST   layout with its tree (a netlist needs CLOCK_SPEF)
#   CLOCK_SPEF                   parasitics; %CORNER% is replaced by the corner name
#   CLOCK_OUT                    folder for the per-run results and the tables (clock_tree.rst, clock_tree.tsv)
#   CLOCK_WINDOW                 insertion window in ns at the slow corner (default "3.0 3.6")
#   CLOCK_LEG_LIMIT              largest difference in ns between monitor and acquisition at a sink (default 0.020)
#   CLOCK_TIMEOUT                seconds for one mode and corner (default 900)
#   CLOCK_MODE, CLOCK_CORNER     set by the script itself for each session it starts

set project [file dirname [file dirname [file normalize [info script]]]]
set kit $env(PDK_ROOT)/sky130A/libs.ref
set platform $env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set modes {acq mon shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set root_pin u_clocks/u_det_tmux/u_nand_out/Y
set sram_instances {
  u_engine.u_hist_line0.u_sram u_engine.u_hist_line1.u_sram u_engine.u_hist_line2.u_sram u_engine.u_hist_line3.u_sram
  u_engine.u_hist_level0.u_sram u_engine.u_hist_level1.u_sram u_engine.u_event0.u_sram u_engine.u_event1.u_sram
}
# No SRAM clock pin is tied, since port 1 of the line and event macros is clocked with port 0. A pin listed here
# must be tied low and off the tree.
set sram_tied_pins {}
set skew_limit 0.6
# Monitor against acquisition at any det_clk sink, at the slow corner
set leg_limit [expr {[info exists env(CLOCK_LEG_LIMIT)] ? $env(CLOCK_LEG_LIMIT) : 0.020}]
set duty_limit 0.070
set out [expr {[info exists env(CLOCK_OUT)] ? $env(CLOCK_OUT) : "$project/build/checks/clock_tree"}]
set window [expr {[info exists env(CLOCK_WINDOW)] ? $env(CLOCK_WINDOW) : "3.0 3.6"}]

proc stop {message} {
  puts "check_clock_tree: $message"
  puts "CLOCK TREE CHECK FAIL"
  exit 1
}

# Walk a clock tree from one driver pin
# Buffers, inverters, clock gates and mux gates are passed through. A register, latch or macro clock pin ends a
# branch and is a sink. Every pin met is a tree pin.
proc walk_tree {start} {
  set tree_pins [list $start]
  set sinks {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [get_nets -quiet -of_objects $driver] {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        lappend tree_pins $load
        set cell [get_property [$load instance] ref_name]
        if {[get_property $load is_register_clock] && ![string match *dlclkp* $cell]} {
          lappend sinks $load
          continue
        }
        foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
          lappend tree_pins $output
          lappend queue $output
        }
      }
    }
  }
  return [list $tree_pins $sinks]
}

# Read the early and late arrival of one edge at a pin
# Returns {early late}, or {} where the clock does not reach the pin with that edge.
proc arrival {pin clock edge} {
  set head "($clock [expr {$edge eq "rise" ? "^" : "v"}]) r "
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  foreach line [split $text "\n"] {
    if {[string first $head $line] != 0} {
      continue
    }
    set rest [string range $line [string length $head] end]
    if {[regexp {^(\S+):(\S+) f (\S+):(\S+)} $rest -> rise_early rise_late fall_early fall_late]} {
      if {$edge eq "rise"} {
        set times [list $rise_early $rise_late]
      } else {
        set times [list $fall_early $fall_late]
      }
      if {[string is double -strict [lindex $times 0]] && [string is double -strict [lindex $times 1]]} {
        return $times
      }
    }
  }
  return {}
}

# Run every mode and corner in a session of its own
if {![info exists env(CLOCK_MODE)]} {
  file mkdir $out
  set executable [info nameofexecutable]
  if {[llength [info commands read_def]] > 0} {
    set flags {-no_init -no_splash -exit -threads 1}
  } else {
    set flags {-no_init -exit}
  }
  set limit [expr {[info exists env(CLOCK_TIMEOUT)] ? $env(CLOCK_TIMEOUT) : 900}]
  foreach mode $modes {
    puts "check_clock_tree: mode $mode at [join $corners {, }]"
    foreach corner $corners {
      file delete -force $out/$mode-$corner.result $out/$mode-$corner.status $out/$mode-$corner.arrivals
      set command "CLOCK_MODE=$mode CLOCK_CORNER=$corner timeout $limit $executable $flags [info script]"
      append command " > $out/$mode-$corner.log 2>&1; echo \$? > $out/$mode-$corner.status"
      exec sh -c $command &
    }

    # Wait for the three sessions
    # Each session ends within its own time-out, so the wait has a bound as well.
    set deadline [expr {[clock seconds] + $limit + 60}]
    foreach corner $corners {
      while {![file exists $out/$mode-$corner.status] && [clock seconds] < $deadline} {
        after 2000
      }
    }
  }

  # Judge the results
  set failures {}
  set table {}
  set tsv_rows {}
  set slew_lines {}
  set sram_lines {}
  set tied_seen {}
  lassign $window window_min window_max
  foreach mode $modes {
    foreach corner $corners {
      set file $out/$mode-$corner.result
      set status_file $out/$mode-$corner.status
      set status [expr {[file exists $status_file] ? [string trim [exec cat $status_file]] : "none"}]
      if {$status ne "0" || ![file exists $file]} {
        puts "check_clock_tree: $mode $corner ended with status $status"
        puts "check_clock_tree: $mode $corner gave no result; the end of its log:"
        catch {puts [exec tail -8 $out/$mode-$corner.log]}
        lappend failures "$mode $corner did not finish"
        continue
      }
      set stream [open $file]
      set result [read $stream]
      close $stream
      if {[catch {dict get $result skew}]} {
        lappend failures "$mode $corner result unreadable"
        continue
      }
      if {[catch {dict get $result sram_problems}] || [catch {dict get $result sram_held}]} {
        lappend failures "$mode $corner result has no SRAM clock pins"
        continue
      }
      dict with result {
        puts [format "check_clock_tree: %-5s %-13s %5d sinks (%d SRAM) insertion %.3f to %.3f ns skew %.3f ns duty distortion %.0f ps" \
          $mode $corner $sinks $srams $insertion_min $insertion_max $skew [expr {$duty * 1000}]]
        foreach item $sram_gated {
          lassign $item pin gate gate_time pin_time
          lappend sram_lines [format "check_clock_tree: sram %s %s %s behind %s input %.3f ns pin %.3f ns" \
            $mode $corner $pin $gate $gate_time $pin_time]
        }
        foreach problem $sram_problems {
          lappend failures "$mode $corner: $problem"
        }
        set tied_seen $sram_tied
        lappend table [list $mode $corner $sinks $insertion_min $insertion_max $skew $duty $parasitics]
        set gate_range {-- --}
        if {$gates > 0} {
          set gate_range [list [format %.3f $gate_min] [format %.3f $gate_max]]
        }
        lappend tsv_rows [list $mode $corner $sinks $srams [format %.3f $insertion_min] [format %.3f $insertion_max] \
          [format %.3f $skew] $gates $gates_unreached {*}$gate_range [format %.0f [expr {$duty * 1000}]] $parasitics]
        set expected [expr {2 * [llength $sram_instances] - [llength $sram_tied_pins]}]
        if {[llength $sram_held] > 0} {
          lappend sram_lines "check_clock_tree: $mode $corner: [llength $sram_held] gated SRAM clock pins held low by their gates under the $mode constants, so left out"
        }
        if {$mode ne "shift" && [llength $sram_held] > 0} {
          lappend failures "$mode $corner: gated SRAM clock pins held low: [join $sram_held {, }]"
        }
        if {$srams + [llength $sram_held] != $expected} {
          lappend failures "$mode $corner: [expr {$srams + [llength $sram_held]}] gated SRAM clock pins measured or held, not $expected"
        }
        if {$skew > $skew_limit} {
          lappend failures [format "%s %s: skew %.3f ns over %.1f ns" $mode $corner $skew $skew_limit]
        }
        if {$mode ne "shift" && $corner eq "ss_100C_1v60"} {
          if {$insertion_min < $window_min || $insertion_max > $window_max} {
            lappend failures [format "%s %s: insertion %.3f to %.3f ns outside %.2f to %.2f ns" \
              $mode $corner $insertion_min $insertion_max $window_min $window_max]
          }
        }
        if {$mode ne "shift" && $duty > $duty_limit} {
          lappend failures [format "%s %s: duty-cycle distortion %.0f ps over %.0f ps" \
            $mode $corner [expr {$duty * 1000}] [expr {$duty_limit * 1000}]]
        }
        if {$slew_limit eq ""} {
          lappend slew_lines "$mode $corner: no clock-path slew limit in the constraints, so none is checked"
        } else {
          lappend slew_lines [format "%s %s: %d tree pins, worst slew %.3f ns against %.3f ns, %d over" \
            $mode $corner $tree_pins $worst_slew $slew_limit [llength $slew_over]]
          foreach item [lrange $slew_over 0 9] {
            lappend failures "$mode $corner: clock slew [lindex $item 1] ns at [lindex $item 0]"
          }
          if {[llength $slew_over] > 10} {
            lappend failures "$mode $corner: [expr {[llength $slew_over] - 10}] more clock pins over the slew limit"
          }
        }
      }
    }
  }
  # Compare monitor with acquisition at every sink
  # Both modes clock the same tree from different legs of the clock mux, so the legs must reach the root together.
  foreach corner $corners {
    set files [list $out/acq-$corner.arrivals $out/mon-$corner.arrivals]
    if {![file exists [lindex $files 0]] || ![file exists [lindex $files 1]]} {
      lappend failures "$corner: no sink arrivals to compare monitor with acquisition"
      continue
    }
    set times [dict create]
    foreach file $files mode {acq mon} {
      set stream [open $file]
      foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq ""} {
          continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
          lappend failures "$corner: unreadable arrival line '$line' in $file"
          continue
        }
        dict set times [lindex $line 0] $mode [lindex $line 1]
      }
      close $stream
    }
    set worst 0.0
    set worst_pin ""
    set unmatched 0
    dict for {pin pair} $times {
      if {![dict exists $pair acq] || ![dict exists $pair mon]} {
        incr unmatched
        continue
      }
      set difference [expr {[dict get $pair mon] - [dict get $pair acq]}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pin $pin
      }
    }
    puts [format "check_clock_tree: %s monitor against acquisition at %d sinks, at most %+.1f ps (%s)" $corner \
      [dict size $times] [expr {$worst * 1000}] $worst_pin]
    if {$unmatched > 0 || [dict size $times] == 0} {
      lappend failures "$corner: $unmatched sinks measured in one of acq and mon only"
    }
    if {$corner eq "ss_100C_1v60" && abs($worst) > $leg_limit} {
      lappend failures [format "%s: monitor against acquisition %+.1f ps at %s, over %.0f ps" $corner \
        [expr {$worst * 1000}] $worst_pin [expr {$leg_limit * 1000}]]
    }
  }

  foreach line $slew_lines {
    puts "check_clock_tree: $line"
  }
  foreach line $sram_lines {
    puts $line
  }
  foreach pin $tied_seen {
    puts "check_clock_tree: tied $pin is tied low and not clocked, so it is left out of the window and skew"
  }

  # Write the table
  set stream [open $out/clock_tree.rst w]
  puts $stream "========= ============== ====== ================ ================ ========= ============ ============="
  puts $stream "Mode      Corner         Sinks  Insertion min    Insertion max    Skew      Duty dist.   Parasitics"
  puts $stream "                                (ns)             (ns)             (ns)      (ps)"
  puts $stream "========= ============== ====== ================ ================ ========= ============ ============="
  foreach row $table {
    lassign $row mode corner sinks low high skew duty parasitics
    set low_text --
    set high_text --
    if {$mode ne "shift"} {
      set low_text [format %.3f $low]
      set high_text [format %.3f $high]
    }
    puts $stream [format "%-9s %-14s %-6d %-16s %-16s %-9.3f %-12.0f %s" $mode $corner $sinks $low_text $high_text \
      $skew [expr {$duty * 1000}] $parasitics]
  }
  puts $stream "========= ============== ====== ================ ================ ========= ============ ============="
  close $stream
  puts "check_clock_tree: table written to $out/clock_tree.rst"

  # Write the table for the hand-off report
  # A mode and corner that gave no result has no row.
  set stream [open $out/clock_tree.tsv w]
  puts $stream [join {mode corner sinks sram_pins insertion_min_ns insertion_max_ns skew_ns gates gates_unreached
    gate_min_ns gate_max_ns duty_ps parasitics} "\t"]
  foreach row $tsv_rows {
    puts $stream [join $row "\t"]
  }
  close $stream
  puts "check_clock_tree: table written to $out/clock_tree.tsv"

  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "check_clock_tree: FAIL $failure"
    }
    puts "CLOCK TREE CHECK FAIL"
    exit 1
  }
  puts "CLOCK TREE CHECK PASS"
  exit 0
}

# One mode at one corner from here on
set mode $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)
puts "check_clock_tree: $mode at $corner"

# Read the libraries of the corner
# The SRAMs have typical views only, so their figures at the other corners are estimates.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# Read the layout
if {[info exists env(CLOCK_DEF)] && $env(CLOCK_DEF) ne ""} {
  if {![file exists $env(CLOCK_DEF)]} {
    stop "no DEF $env(CLOCK_DEF)"
  }
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
  }
  read_def $env(CLOCK_DEF)
} elseif {[info exists env(CLOCK_NETLIST)] && $env(CLOCK_NETLIST) ne ""} {
  if {![file exists $env(CLOCK_NETLIST)]} {
    stop "no netlist $env(CLOCK_NETLIST)"
  }
  read_verilog $env(CLOCK_NETLIST)
  link_design afd_top
} else {
  stop "neither CLOCK_DEF nor CLOCK_NETLIST is set"
}

# Record a clock-path slew limit while the constraints are read
set ::clock_path_slew_limit ""
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        if {$::clock_path_slew_limit eq "" || $word < $::clock_path_slew_limit} {
          set ::clock_path_slew_limit $word
        }
      }
    }
  }
  uplevel 1 [list set_max_transition_as_read {*}$args]
}

# Read the constraints as the flow does after the tree
set ::clock_tree_built 1
set sdc $project/constraints/$mode.sdc
if {![file exists $sdc]} {
  stop "no constraints $sdc"
}
read_sdc $sdc
read_sdc $project/constraints/spare_gates.sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  set spef [string map [list %CORNER% $corner] $env(CLOCK_SPEF)]
  if {![file exists $spef]} {
    stop "no parasitics $spef"
  }
  read_spef $spef
  set parasitics "SPEF"
} elseif {[llength [info commands estimate_parasitics]] > 0 && [info exists env(CLOCK_DEF)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated"
} else {
  stop "no parasitics: give CLOCK_SPEF"
}

# Find the det_clk sinks
set clock [expr {$mode eq "shift" ? "scan_clk" : "det_clk"}]
set root [get_pins -quiet [list $root_pin [string map {/ .} [file dirname $root_pin]]/[file tail $root_pin]]]
if {[llength $root] != 1} {
  stop "no det_clk root $root_pin"
}
lassign [walk_tree $root] tree_pins sinks
if {[llength $sinks] == 0} {
  stop "the det_clk root drives no sinks"
}
set sink_names [dict create]
foreach sink $sinks {
  dict set sink_names [get_full_name $sink] 1
}

# Sort the SRAM clock pins into gated and tied
# Every SRAM clock pin that is not tied low must be a sink of the tree, behind a clock gate that drives it alone.
# A tied pin must be driven by a tie-low cell and must not be on the tree.
set sram_gated {}
set sram_tied {}
set sram_problems {}
foreach name $sram_instances {
  set cell [get_cells -quiet [list $name [string map {. /} $name]]]
  if {[llength $cell] != 1} {
    lappend sram_problems "no SRAM $name"
    continue
  }
  set cell_name [get_full_name $cell]
  foreach port {clk0 clk1} {
    set pin_name $name/$port
    set pin [get_pins -quiet $cell_name/$port]
    if {[llength $pin] != 1} {
      lappend sram_problems "no pin $pin_name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set drivers {}
    if {[llength $net] == 1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    set driver_cell ""
    set driver_port ""
    if {[llength $drivers] == 1} {
      set driver_cell [get_property [[lindex $drivers 0] instance] ref_name]
      set driver_port [get_property [lindex $drivers 0] lib_pin_name]
    }
    if {$pin_name in $sram_tied_pins} {
      if {![string match *conb* $driver_cell] || $driver_port ne "LO"} {
        lappend sram_problems "$pin_name should be tied low but is driven by '$driver_cell $driver_port'"
      } elseif {[dict exists $sink_names [get_full_name $pin]]} {
        lappend sram_problems "$pin_name is tied low but on the tree"
      } else {
        lappend sram_tied $pin_name
      }
      continue
    }
    if {![dict exists $sink_names [get_full_name $pin]]} {
      lappend sram_problems "gated SRAM clock pin $pin_name is not a sink of the det_clk tree"
      continue
    }
    if {![string match *dlclkp* $driver_cell] || $driver_port ne "GCLK"} {
      lappend sram_problems "$pin_name is driven by '$driver_cell $driver_port', not by a clock gate"
      continue
    }
    set gate [[lindex $drivers 0] instance]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      lappend sram_problems "the gate [get_full_name $gate] of $pin_name drives [llength $loads] pins"
      continue
    }
    lappend sram_gated [list $pin_name [get_full_name $gate] $pin [get_pins [get_full_name $gate]/CLK]]
  }
}
puts "check_clock_tree: [llength $sinks] det_clk sinks, [llength $sram_gated] of them gated SRAM clock pins"
puts "check_clock_tree: [llength $sram_tied] SRAM clock pins tied low and not clocked: [join $sram_tied {, }]"
foreach problem $sram_problems {
  puts "check_clock_tree: $problem"
}

# Measure insertion delay and skew at the sinks
# Each sink's arrival is taken midway between early and late, so the derates do not count as skew.
set low inf
set high -inf
set low_name ""
set high_name ""
# In shift scan_en deselects every SRAM port, and the constants hold each SRAM gate output low. Such a pin is left
# out in shift alone.
set held [dict create]
if {$mode eq "shift"} {
  foreach item $sram_gated {
    lassign $item pin_name gate_name pin gate_pin
    if {[sta::pin_sim_logic_value [get_pins $gate_name/GCLK]] eq "0"} {
      dict set held [get_full_name $pin] $pin_name
    }
  }
}
set unreached 0
set sink_arrivals {}
foreach sink $sinks {
  set times [arrival $sink $clock rise]
  if {$times eq "" && [dict exists $held [get_full_name $sink]]} {
    continue
  }
  if {$times eq ""} {
    incr unreached
    if {$unreached <= 5} {
      puts "check_clock_tree: $clock does not reach [get_full_name $sink]"
    }
    continue
  }
  lassign $times early late
  set middle [expr {($early + $late) / 2.0}]
  lappend sink_arrivals [format "%s %.5f" [get_full_name $sink] $middle]
  if {$middle < $low} {
    set low $middle
    set low_name [get_full_name $sink]
  }
  if {$middle > $high} {
    set high $middle
    set high_name [get_full_name $sink]
  }
}
if {$unreached > 0} {
  stop "$mode $corner: $clock does not reach $unreached sinks of the det_clk root"
}
if {$low == inf} {
  stop "$mode $corner: no arrival could be read"
}
set skew [expr {$high - $low}]
puts [format "check_clock_tree: insertion %.3f ns at %s" $low $low_name]
puts [format "check_clock_tree: insertion %.3f ns at %s" $high $high_name]

# Read each gated SRAM pin and its gate input
set sram_times {}
foreach item $sram_gated {
  lassign $item pin_name gate_name pin gate_pin
  if {[dict exists $held [get_full_name $pin]]} {
    puts "check_clock_tree: $pin_name is held low by $gate_name under the $mode constants"
    continue
  }
  set pin_times [arrival $pin $clock rise]
  set gate_times [arrival $gate_pin $clock rise]
  if {$pin_times eq "" || $gate_times eq ""} {
    lappend sram_problems "$clock does not reach $pin_name through $gate_name"
    continue
  }
  set pin_time [expr {([lindex $pin_times 0] + [lindex $pin_times 1]) / 2.0}]
  set gate_time [expr {([lindex $gate_times 0] + [lindex $gate_times 1]) / 2.0}]
  lappend sram_times [list $pin_name $gate_name $gate_time $pin_time]
  puts [format "check_clock_tree: %s behind %s, gate input %.3f ns, pin %.3f ns" $pin_name $gate_name $gate_time $pin_time]
}

# Read the clock-gate inputs for the hand-off table
# A clock gate stands ahead of its registers, so its input is not one of the sinks judged above.
set gate_low inf
set gate_high -inf
set gate_count 0
set gate_unreached 0
foreach pin $tree_pins {
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "CLK"
    || ![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set times [arrival $pin $clock rise]
  if {$times eq ""} {
    incr gate_unreached
    continue
  }
  lassign $times early late
  set middle [expr {($early + $late) / 2.0}]
  set gate_low [expr {min($gate_low, $middle)}]
  set gate_high [expr {max($gate_high, $middle)}]
  incr gate_count
}
puts [format "check_clock_tree: %d clock-gate inputs at %.3f to %.3f ns, %d unreached" $gate_count $gate_low $gate_high \
  $gate_unreached]

# Measure duty-cycle distortion at the root
set period [get_property [get_clocks $clock] period]
set rise [arrival $root $clock rise]
set fall [arrival $root $clock fall]
if {$rise eq "" || $fall eq ""} {
  stop "$mode $corner: no rise or fall arrival of $clock at the root"
}
set duty 0.0
foreach rise_time $rise fall_time $fall {
  set distortion [expr {abs($fall_time - $period / 2.0 - $rise_time)}]
  set duty [expr {max($duty, $distortion)}]
}
puts [format "check_clock_tree: root rise %s fall %s, duty-cycle distortion %.1f ps" $rise $fall [expr {$duty * 1000}]]

# Read the slew at every clock-tree pin
# Every clock of the mode is walked from its source port, so the legs, muxes and the trees of smp_clk and axi_clk
# count too.
set worst_slew 0.0
set slew_over {}
set tree_count 0
if {$clock_path_slew_limit ne ""} {
  set all_tree_pins {}
  foreach source [get_ports -quiet {pll_clk xtal_clk smp_clk axi_clk scan_clk}] {
    lassign [walk_tree $source] pins -
    lappend all_tree_pins {*}$pins
  }
  set counted [dict create]
  foreach pin $all_tree_pins {
    if {[catch {get_full_name $pin} name] || [dict exists $counted $name]} {
      continue
    }
    dict set counted $name 1
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "$mode $corner: unreadable slew '$slew' at $name"
    }
    incr tree_count
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $clock_path_slew_limit} {
      lappend slew_over [list $name [format %.3f $slew]]
    }
  }
  puts [format "check_clock_tree: %d clock-tree pins, worst slew %.3f ns, limit %s ns" $tree_count $worst_slew \
    $clock_path_slew_limit]
}

# Write the arrival at every sink, for the comparison of the modes
set stream [open $out/$mode-$corner.arrivals w]
puts $stream [join $sink_arrivals "\n"]
close $stream

# Write the result of this mode and corner
set stream [open $out/$mode-$corner.result w]
puts $stream [list sinks [llength $sinks] srams [llength $sram_times] sram_gated $sram_times sram_tied $sram_tied \
  sram_held [dict values $held] sram_problems $sram_problems insertion_min $low insertion_max $high skew $skew \
  duty $duty parasitics $parasitics slew_limit $clock_path_slew_limit worst_slew $worst_slew \
  tree_pins $tree_count slew_over $slew_over gates $gate_count gates_unreached $gate_unreached gate_min $gate_low \
  gate_max $gate_high]
close $stream
puts "check_clock_tree: $mode $corner done"
