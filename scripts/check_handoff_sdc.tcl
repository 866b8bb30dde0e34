# Hand-off constraints check

set side $env(CHECK_SIDE)
set mode $env(CHECK_MODE)
set out $env(CHECK_OUT)
set digits 4
set failures {}
file mkdir $out

proc fail {message} {
  lappend ::failures $message
  puts "check_handoff_sdc: FAIL $message"
}

proc stop {message} {
  puts "check_handoff_sdc: $message"
  puts "SDC CHECK FAIL"
  exit 1
}

# Read a file into a string
proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Commands of a written file, each on one line, sorted, without comments
proc constraint_lines {path} {
  set lines {}
  set command ""
  foreach line [split [read_file $path] "\n"] {
    set line [string trim $line]
    if {$command eq "" && ($line eq "" || [string match "#*" $line])} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    lappend lines [string trim "$command$line"]
    set command ""
  }
  return [lsort $lines]
}

# Read the slow corner
read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}

# Time the project's own constraints on the final database
# This side runs first and leaves its slack and its constraints as loaded for the hand-off side. The parasitics
# are read ahead of the constraints, so that the port budgets take the reference pins that the layout gives, and
# again after them, so that the output loads are timed.
if {$side eq "project"} {
  set spef [file join [file dirname $env(STAGE_INPUT)] afd_ss.spef]
  set sdc $env(SDC_[string toupper $mode])
  puts "check_handoff_sdc: $mode, $sdc on $env(STAGE_INPUT)"
  read_db $env(STAGE_INPUT)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  write_sdc -digits $digits $out/project-$mode.sdc
  set stream [open $out/project-$mode.slack w]
  puts $stream [list setup $setup hold $hold]
  close $stream
  puts [format "check_handoff_sdc: %s project constraints, worst setup %.4f ns, worst hold %.4f ns" $mode $setup $hold]
  exit
}

# Read the hand-off netlist alone
set sdc [file join $env(HANDOFF) afd_$mode.sdc]
set netlist [file join $env(HANDOFF) afd.v]
set spef [file join $env(HANDOFF) afd_ss.spef]
set project_slack $out/project-$mode.slack
foreach file [list $sdc $netlist $spef $project_slack $out/project-$mode.sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "no file $file"
  }
}
puts "check_handoff_sdc: $mode, $sdc on $netlist"
read_verilog $netlist
link_design afd_top

# Look for anything that reaches outside the file
set text [read_file $sdc]
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[string match "#*" [string trim $line]]} {
    continue
  }
  if {[regexp {^\s*(source|read_sdc|proc|package|load)\s} $line] || [regexp {\[info |\$env|\$::|\$\{} $line]
    || [regexp {(^|[\s\{\"])/[A-Za-z]} $line]} {
    fail "line $number reaches outside the file: [string range [string trim $line] 0 120]"
  }
}

# Read the file
if {[catch {read_sdc $sdc} message]} {
  fail "reading stopped: $message"
}

# Match every object query
set queries [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_cells|get_nets|get_lib_cells)\s+(\{[^\}]*\}|[^\s\]]+)\]} $text]
set query_count [regexp -all {\[get_} $text]
if {[llength $queries] / 3 != $query_count} {
  fail "[expr {$query_count - [llength $queries] / 3}] object queries of another form, which this check does not read"
}
set patterns 0
set unmatched 0
foreach {- command names} $queries {
  foreach name [string trim $names "{}"] {
    incr patterns
    if {[llength [$command -quiet $name]] == 0} {
      incr unmatched
      if {$unmatched <= 10} {
        fail "$command $name matches nothing"
      }
    }
  }
}
puts "check_handoff_sdc: [expr {[llength $queries] / 3}] object queries, $patterns names, $unmatched unmatched"
if {$unmatched > 10} {
  fail "[expr {$unmatched - 10}] more names match nothing"
}

# Time the mode
read_spef $spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
write_sdc -digits $digits $out/handoff-$mode.sdc

# Compare with the project side
set project [read_file $project_slack]
puts [format "check_handoff_sdc: %s worst setup %.4f ns (project %.4f), worst hold %.4f ns (project %.4f)" $mode \
  $setup [dict get $project setup] $hold [dict get $project hold]]
foreach check {setup hold} {
  set own [set $check]
  set reference [dict get $project $check]
  if {![string is double -strict $own] || abs($own - $reference) > 0.5 * 10 ** -$digits} {
    fail [format "worst %s slack %s ns against %.4f ns with the project constraints" $check $own $reference]
  }
}
set own_lines [constraint_lines $out/handoff-$mode.sdc]
set project_lines [constraint_lines $out/project-$mode.sdc]
set counts [dict create]
foreach line $project_lines {
  dict incr counts $line 1
}
foreach line $own_lines {
  dict incr counts $line -1
}
set missing {}
set extra {}
dict for {line count} $counts {
  if {$count > 0} {
    lappend missing $line
  } elseif {$count < 0} {
    lappend extra $line
  }
}
puts "check_handoff_sdc: constraints as loaded, [llength $own_lines] lines here and [llength $project_lines] with\
  the project constraints, [llength $missing] missing and [llength $extra] extra"
foreach line [lrange $missing 0 4] {
  fail "missing: [string range $line 0 160]"
}
foreach line [lrange $extra 0 4] {
  fail "extra: [string range $line 0 160]"
}

# Write the verdict
set stream [open $out/sdc-$mode.rpt w]
puts $stream [format "%s worst setup %.4f ns, worst hold %.4f ns at ss_100C_1v60 (project constraints %.4f and %.4f)" \
  $mode $setup $hold [dict get $project setup] [dict get $project hold]]
foreach failure $failures {
  puts $stream "FAIL $failure"
}
close $stream
if {[llength $failures] > 0} {
  puts "SDC CHECK FAIL"
  exit 1
}
puts "SDC CHECK PASS"
