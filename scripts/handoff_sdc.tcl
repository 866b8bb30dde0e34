# Stand-alone constraints for the hand-off

# Each SDC command that a mode's constraints run is recorded with its objects by name, together with the comments
# of the constraints file around the line that ran it. The file is read with source rather than read_sdc, because
# only source keeps the file and line of each command.
namespace eval handoff {
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_gating_check set_case_analysis set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_timing_derate
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_min_pulse_width set_data_check set_sense set_logic_zero set_logic_one group_path
  }
  variable folder ""
  variable records {}
}

# Find the constraints line that ran a command
# Returns {file line proc_file proc_line}, or {} for a command run by a helper outside the constraints folder.
# proc_file and proc_line give the line inside a constraints proc, if the command ran there.
proc handoff::call_site {} {
  variable folder
  set depth [expr {[info frame] - 3}]
  set caller [info frame $depth]
  if {![dict exists $caller file] || [file dirname [dict get $caller file]] ne $folder} {
    return {}
  }
  set proc_file ""
  set proc_line 0
  if {[dict exists $caller proc]} {
    set proc_file [dict get $caller file]
    set proc_line [dict get $caller line]
  }
  for {set level $depth} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && ![dict exists $frame proc] \
      && [file dirname [dict get $frame file]] eq $folder} {
      return [list [dict get $frame file] [dict get $frame line] $proc_file $proc_line]
    }
  }
  return {}
}

# Write design objects by name
proc handoff::port_query {names} {
  set buses [dict create]
  set singles {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $name
    } else {
      lappend singles $name
    }
  }
  set patterns $singles
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return [query get_ports [lsort -dictionary $patterns]]
}

proc handoff::query {command names} {
  set text [join $names " "]
  if {[llength $names] > 1 || ![regexp {^[A-Za-z0-9_./]+$} $text]} {
    set text "{$text}"
  }
  return "\[$command $text\]"
}

proc handoff::word {value} {
  set kinds {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells Instance get_cells Net get_nets}
  set kind ""
  set names {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> item_kind] || ![dict exists $kinds $item_kind]} {
      set kind ""
      break
    }
    if {$kind ne "" && $item_kind ne $kind} {
      error "handoff_sdc: objects of two kinds in one argument: $value"
    }
    set kind $item_kind
    if {$kind eq "LibertyCell"} {
      lappend names "*/[get_name $item]"
    } elseif {$kind eq "Clock" || $kind eq "Port"} {
      lappend names [get_name $item]
    } else {
      lappend names [get_full_name $item]
    }
  }
  if {$kind eq "Port"} {
    return [port_query $names]
  }
  if {$kind ne ""} {
    return [query [dict get $kinds $kind] [lsort -unique -dictionary $names]]
  }
  if {$value eq [current_design]} {
    return {[current_design]}
  }
  return [list $value]
}

# Record one command and run it
proc handoff::record {command arguments} {
  variable records
  set site [call_site]
  if {$site ne ""} {
    set words [list $command]
    foreach argument $arguments {
      lappend words [word $argument]
    }
    lappend records [list {*}$site [join $words " "]]
  }
  uplevel 1 [list ::handoff::real_$command {*}$arguments]
}

# Read a file's lines once
proc handoff::lines {path} {
  variable cache
  if {![info exists cache($path)]} {
    set stream [open $path]
    set cache($path) [split [read $stream] "\n"]
    close $stream
  }
  return $cache($path)
}

# Comment lines of the paragraph around a line, from after a given line up to it
proc handoff::comments {path line after} {
  set text [lines $path]
  set first $line
  while {$first > 1 && [string trim [lindex $text [expr {$first - 2}]]] ne ""} {
    incr first -1
  }
  set found {}
  for {set number [expr {max($first, $after + 1)}]} {$number < $line} {incr number} {
    set content [string trim [lindex $text [expr {$number - 1}]]]
    if {[string match "#*" $content]} {
      lappend found $content
    }
  }
  return $found
}

# Comment block above the definition of the proc that holds a line
proc handoff::proc_comments {path line} {
  set text [lines $path]
  set number $line
  while {$number > 1 && ![regexp {^proc } [lindex $text [expr {$number - 1}]]]} {
    incr number -1
  }
  set found {}
  incr number -1
  while {$number >= 1 && [string match "#*" [string trim [lindex $text [expr {$number - 1}]]]]} {
    set found [linsert $found 0 [string trim [lindex $text [expr {$number - 1}]]]]
    incr number -1
  }
  return $found
}

# Write a mode's constraints as one file
# The layout, libraries and parasitics must be loaded, and ::clock_tree_built set, so that each port budget takes
# the reference pin that the layout gives.
proc write_handoff_sdc {source_sdc target title header} {
  set handoff::folder [file dirname [file normalize $source_sdc]]
  set handoff::records {}
  foreach command $handoff::commands {
    if {[llength [info commands ::$command]] == 0} {
      error "handoff_sdc: no command $command in this session"
    }
    rename ::$command ::handoff::real_$command
    proc ::$command {args} "::handoff::record $command \$args"
  }
  set status [catch {uplevel #0 [list source [file normalize $source_sdc]]} message options]
  foreach command $handoff::commands {
    rename ::$command {}
    rename ::handoff::real_$command ::$command
  }
  if {$status} {
    return -options $options $message
  }
  if {[llength $handoff::records] == 0} {
    error "handoff_sdc: $source_sdc ran no constraint"
  }

  # Write the commands by paragraph of their source
  set stream [open $target w]
  puts $stream "# $title"
  puts $stream ""
  foreach line $header {
    puts $stream [string trimright "# $line"]
  }
  set paragraph ""
  set last_line 0
  set procs_seen {}
  foreach record $handoff::records {
    lassign $record path line proc_path proc_line text
    set lines [handoff::lines $path]
    set first $line
    while {$first > 1 && [string trim [lindex $lines [expr {$first - 2}]]] ne ""} {
      incr first -1
    }
    if {"$path:$first" ne $paragraph} {
      puts $stream ""
      set paragraph "$path:$first"
      set last_line 0
    }
    foreach comment [handoff::comments $path $line $last_line] {
      puts $stream $comment
    }
    if {$proc_path ne ""} {
      set definition [handoff::proc_comments $proc_path $proc_line]
      if {[join $definition] ni $procs_seen} {
        foreach comment [lrange $definition 1 end] {
          puts $stream $comment
        }
        lappend procs_seen [join $definition]
      }
    }
    puts $stream $text
    set last_line $line
  }
  close $stream
  return [llength $handoff::records]
}
