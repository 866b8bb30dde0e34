# Port timing figures of one mode at one corner

set side $env(COMPARE_SIDE)
set mode $env(COMPARE_MODE)
set corner $env(COMPARE_CORNER)
set handoff $env(HANDOFF)
set out $env(COMPARE_OUT)
set model_lib [file join $handoff afd_top_${mode}_$corner.lib]
if {[info exists env(COMPARE_MODEL)]} {
  set model_lib $env(COMPARE_MODEL)
}
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow settings finish.tcl]
set figures_file [file join $out $side-${mode}_$corner.tsv]
file mkdir $out
file delete -force $figures_file

proc stop {message} {
  puts "model_figures: $message"
  puts "MODEL FIGURES FAIL"
  exit 1
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

set sdc [file join $handoff afd_$mode.sdc]
set netlist [file join $handoff afd.v]
set spef [file join $handoff afd_$corner.spef]
foreach file [list $sdc $netlist] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "no file $file"
  }
}
puts "model_figures: $side figures of $mode at $corner"

# Read the clocks of the constraints
# Each generated clock is named after its master in the figures, since the model relates every arc to a clock port.
set sdc_text [read_file $sdc]
set clock_ports [dict create]
set clock_periods [dict create]
set masters [dict create]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$} $line -> name period port]} {
    dict set clock_ports $name $port
    dict set clock_periods $name $period
    dict set masters $name $name
  }
}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports (\S+)\]} $line -> name port]} {
    dict for {master master_port} $clock_ports {
      if {$master_port eq $port} {
        dict set masters $name $master
      }
    }
    if {![dict exists $masters $name]} {
      stop "generated clock $name has no master clock on port $port"
    }
  }
}
if {[dict size $clock_ports] == 0} {
  stop "no clock in $sdc"
}

# Read one corner alone
read_liberty [file join [file dirname $env(LIB_SLOW)] [dict get $view_corners $corner].lib]
if {$side eq "flat"} {
  if {![file readable $spef]} {
    stop "no file $spef"
  }
  foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design afd_top
  read_sdc $sdc
} elseif {$side eq "model"} {
  if {![file readable $model_lib] || [file size $model_lib] == 0} {
    stop "no file $model_lib"
  }
  read_liberty $model_lib

  # Write a top with the netlist's ports and the model as its only cell
  set port_list ""
  set declarations {}
  set stage search
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {$stage eq "search" && [regexp {^\s*module afd_top\s*\((.*)$} $line -> rest]} {
      set stage ports
      set line $rest
    }
    if {$stage eq "ports"} {
      append port_list " $line"
      if {[string match "*;*" $line]} {
        set stage declarations
      }
    } elseif {$stage eq "declarations"} {
      if {[regexp {^\s*(input|output|inout)\s[^;]*;} $line]} {
        lappend declarations [string trim $line]
      } elseif {[string trim $line] ne ""} {
        break
      }
    }
  }
  close $stream
  if {$stage ne "declarations" || ![regexp {^\s*([^\)]*)\)\s*;} $port_list -> port_list]} {
    stop "no port list of afd_top in $netlist"
  }
  set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
  set connections [lmap port $ports {format "    .%s(%s)" $port $port}]
  set top [file join $out model-${mode}_$corner.v]
  set stream [open $top w]
  puts $stream "module afd_model ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $stream "  $declaration"
  }
  puts $stream "  afd_top u_block (\n[join $connections ",\n"]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design afd_model
  puts "model_figures: top afd_model with [llength $ports] ports around $model_lib"

  # Keep the constraints that apply at the ports
  # Case analysis, clocks and derates on pins and cells inside the block are already in the model. The generated
  # clock at the clock mux output is created on its master's port, where the model relates its arcs, and the port
  # budgets count from that port, since their reference pins lie inside the block.
  set kept {}
  set left_out 0
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports (\S+)\]} $line -> name port]} {
      set master [dict get $masters $name]
      lappend kept "create_clock -name $name -period [dict get $clock_periods $master] -add \[get_ports $port\]"
      continue
    }
    regsub { -reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} $line {} line
    if {[regexp {\[get_(pins|cells|nets|lib_cells) } $line]} {
      incr left_out
      continue
    }
    lappend kept $line
  }
  set model_sdc [file join $out model-${mode}_$corner.sdc]
  set stream [open $model_sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  puts "model_figures: $left_out commands on objects inside the block left out"
  read_sdc $model_sdc
} else {
  stop "unknown side $side"
}

# Time the inputs that have no budget
# The asynchronous inputs have only a bound, and a budget of 0 against no clock times them as the model does.
set clock_names [dict values $clock_ports]
set budgeted {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_input_delay .*\[get_ports (\{[^\}]*\}|\S+)\]$} $line -> names]} {
    foreach port [get_ports [string trim $names "{}"]] {
      lappend budgeted [get_name $port]
    }
  }
}
set data_inputs {}
set open_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $clock_names} {
    continue
  }
  lappend data_inputs $port
  if {$name ni $budgeted} {
    lappend open_inputs $port
  }
}
if {[llength $open_inputs] > 0} {
  set_input_delay 0 $open_inputs
}
if {$side eq "flat"} {
  read_spef $spef
}

# Collect the worst figure for each key
# A setup figure is how long before the clock edge the data must reach the input pin, and a hold figure how long
# after it the data must stay. Both count the clock from its ideal edge at the source, so they take the clock
# port's driver and the latency inside the block.
set figures [dict create]
proc keep_figure {key value endpoint worse} {
  global figures
  if {![dict exists $figures $key] || [expr {$worse eq "max" ? $value > [lindex [dict get $figures $key] 0] \
    : $value < [lindex [dict get $figures $key] 0]}]} {
    dict set figures $key [list $value $endpoint]
  }
}

# Several clocks can check one model pin, so each endpoint gets more than one path. The data delay is taken from
# the path's own points, which count from its launching edge whatever cycle the check falls in.
set skipped 0
foreach port $data_inputs {
  set name [get_name $port]
  foreach transition {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 16]
      foreach end $ends {
        set clock [sta::PathEnd_target_clk $end]
        set role [sta::PathEnd_check_role $end]
        if {$clock eq "NULL" || $clock eq "" || $role ni {setup hold recovery removal}} {
          incr skipped
          continue
        }
        set clock [dict get $masters [get_name $clock]]
        set edge [expr {[sta::ClockEdge_transition [sta::PathEnd_target_clk_edge $end]] eq "^" ? "rise" : "fall"}]
        set points [get_property $end points]
        set start [lindex $points 0]
        if {[get_full_name [get_property $start pin]] ne $name} {
          stop "a path from $name starts at [get_full_name [get_property $start pin]]"
        }
        set data [expr {[get_property [lindex $points end] arrival] - [get_property $start arrival]}]
        set clock_path [sta::PathEnd_target_clk_path $end]
        set latency [expr {([sta::Path_arrival $clock_path] \
          - [sta::ClockEdge_time [sta::PathEnd_target_clk_edge $end]]) * 1e9}]
        set margin [expr {[sta::PathEnd_margin $end] * 1e9}]
        set endpoint [get_full_name [sta::PathEnd_pin $end]]
        if {$role in {setup recovery}} {
          set key [list input $name $clock $edge setup $transition]
          keep_figure $key [expr {$data + $margin - $latency}] $endpoint max
        } else {
          set key [list input $name $clock $edge hold $transition]
          keep_figure $key [expr {$latency + $margin - $data}] $endpoint max
        }
      }
    }
  }
}
puts "model_figures: [llength $data_inputs] inputs timed, $skipped path ends without a clock check left out"

# Clock-to-output of every output
# Each figure runs from the ideal clock edge at the source to the output pin, under the constraints' load. The
# report in JSON gives the launching edge of each output's worst path, and the path itself its arrival.
set report [file join $out $side-${mode}_$corner.json]
foreach transition {rise fall} {
  foreach delay {max min} {
    set options [list -${transition}_to [all_outputs] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1]
    report_checks {*}$options -format json > $report
    set launches [dict create]
    set endpoint ""
    foreach line [split [read_file $report] "\n"] {
      if {[regexp {^  "endpoint": "([^\"]*)",?$} $line -> endpoint]} {
        continue
      }
      if {[regexp {^  "source_clock_edge": "(rise|fall)",?$} $line -> edge]} {
        dict set launches $endpoint $edge
      }
    }
    foreach end [find_timing_paths {*}$options] {
      set port [get_full_name [sta::PathEnd_pin $end]]
      set clock [get_property $end startpoint_clock]
      if {![dict exists $launches $port] || $clock eq "" || $clock eq "NULL"} {
        stop "no launching clock edge for $port in the $transition $delay report"
      }
      set edge [dict get $launches $port]
      set waveform [sta::Clock_waveform $clock]
      set launch [expr {[lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]] * 1e9}]
      set key [list output $port [dict get $masters [get_name $clock]] $edge $delay $transition]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      keep_figure $key [expr {$arrival - $launch}] [get_full_name [get_property $end startpoint]] $delay
    }
  }
}
file delete $report

# Write the figures
# A port with no figure at all gets a line of its own, so that the comparison sees every port.
set stream [open $figures_file.new w]
puts $stream [join {kind port clock edge check transition value_ns pin} "\t"]
set named {}
foreach key [lsort -dictionary [dict keys $figures]] {
  lassign [dict get $figures $key] value endpoint
  puts $stream [join [list {*}$key [format %.4f $value] $endpoint] "\t"]
  lappend named [lindex $key 1]
}
set untimed 0
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_name $port]
  if {$name ni $named} {
    set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    puts $stream [join [list $kind $name - - none - - -] "\t"]
    incr untimed
  }
}
close $stream
file rename -force $figures_file.new $figures_file
puts "model_figures: [dict size $figures] figures, $untimed ports without one, written $figures_file"
puts "MODEL FIGURES PASS"
