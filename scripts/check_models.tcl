# Timing models against flat timing
#   tclsh scripts/check_models.tcl FIGURES_DIR REPORT "MODES" "CORNERS"

if {$argc != 4} {
  puts "usage: tclsh scripts/check_models.tcl FIGURES_DIR REPORT \"MODES\" \"CORNERS\""
  exit 2
}
lassign $argv figures_dir report_file modes corners
set header {kind port clock edge check transition value_ns pin}
set failures {}

# Tolerance of a figure, in ns
# At the tables' own index points a setup or hold figure matches flat timing within 0.1 ps, and interpolation at
# the buf_4 slews adds up to 1.8 ps. The clock-to-output tables bracket flat timing by up to 10.9 ps at their
# index points, and interpolation in clock slew and in load adds up to 5.0 and 4.4 ps at ss. Each sum is rounded
# up to the next 5 ps. The integration notes derive both, in the section on the timing models.
set tolerance {setup 0.005 hold 0.005 max 0.025 min 0.025}

proc fail {message} {
  lappend ::failures $message
  puts "check_models: FAIL $message"
}

# Read one figures file into a dict of key {value pin}
# Every port stands in the file, with a line whose check is none where it has no figure.
proc read_figures {path ports_name} {
  upvar 1 $ports_name ports
  set ports [dict create]
  set figures [dict create]
  if {![file readable $path] || [file size $path] == 0} {
    fail "no figures in $path"
    return $figures
  }
  set stream [open $path]
  set first [gets $stream]
  if {[split $first "\t"] ne $::header} {
    fail "$path does not start with the header line"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $::header]} {
      fail "$path line $number has [llength $fields] fields: $line"
      continue
    }
    lassign $fields kind port clock edge check transition value pin
    if {$kind ni {input output}} {
      fail "$path line $number has kind $kind"
      continue
    }
    dict set ports $port $kind
    if {$check eq "none"} {
      continue
    }
    if {$check ni {setup hold max min} || $edge ni {rise fall} || $transition ni {rise fall}
      || ![string is double -strict $value]} {
      fail "$path line $number can't be read: $line"
      continue
    }
    set key [list $kind $port $clock $edge $check $transition]
    if {[dict exists $figures $key]} {
      fail "$path line $number repeats [join $key { }]"
    }
    dict set figures $key [list $value $pin]
  }
  close $stream
  return $figures
}

# Compare each mode and corner
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set flat_file [file join $figures_dir flat-${mode}_$corner.tsv]
    set model_file [file join $figures_dir model-${mode}_$corner.tsv]
    set before [llength $failures]
    set flat [read_figures $flat_file flat_ports]
    set model [read_figures $model_file model_ports]
    puts "check_models: $mode $corner, [dict size $flat] flat and [dict size $model] model figures"

    # Hold both sides to the same ports
    foreach port [lsort -dictionary [dict keys $flat_ports]] {
      if {![dict exists $model_ports $port]} {
        fail "$mode $corner: port $port is in the flat figures only"
      }
    }
    foreach port [lsort -dictionary [dict keys $model_ports]] {
      if {![dict exists $flat_ports $port]} {
        fail "$mode $corner: port $port is in the model figures only"
      }
    }
    set timed {}
    foreach key [dict keys [dict merge $flat $model]] {
      dict set timed [lindex $key 1] 1
    }
    set untimed {}
    foreach port [lsort -dictionary [dict keys $flat_ports]] {
      if {![dict exists $timed $port]} {
        lappend untimed $port
      }
    }

    # Compare every figure
    set worst ""
    set worst_by_check [dict create]
    set compared 0
    set missing 0
    foreach key [lsort -dictionary [dict keys [dict merge $flat $model]]] {
      if {![dict exists $model $key]} {
        incr missing
        if {$missing <= 10} {
          fail "$mode $corner: no model figure for [join $key { }], flat [lindex [dict get $flat $key] 0] ns"
        }
        continue
      }
      if {![dict exists $flat $key]} {
        incr missing
        if {$missing <= 10} {
          fail "$mode $corner: no flat figure for [join $key { }], model [lindex [dict get $model $key] 0] ns"
        }
        continue
      }
      incr compared
      set flat_value [lindex [dict get $flat $key] 0]
      set model_value [lindex [dict get $model $key] 0]
      set difference [expr {$model_value - $flat_value}]
      set limit [dict get $tolerance [lindex $key 4]]
      if {abs($difference) > $limit + 1e-9} {
        fail [format "%s %s: %s, model %.4f ns, flat %.4f ns, difference %+.4f ns beyond %.3f ns (flat %s)" \
          $mode $corner [join $key " "] $model_value $flat_value $difference $limit [lindex [dict get $flat $key] 1]]
      }
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $key $flat_value $model_value $limit]
      }
      set check [lindex $key 4]
      if {![dict exists $worst_by_check $check] || abs($difference) > abs([dict get $worst_by_check $check])} {
        dict set worst_by_check $check $difference
      }
    }
    if {$missing > 10} {
      fail "$mode $corner: [expr {$missing - 10}] more figures on one side only"
    }
    if {$compared == 0} {
      fail "$mode $corner: no figure to compare"
    }
    set verdict [expr {[llength $failures] == $before ? "PASS" : "FAIL"}]
    lappend rows [list $mode $corner $compared $worst $untimed $verdict $worst_by_check]
    if {$worst ne ""} {
      lassign $worst difference key flat_value model_value limit
      puts [format "check_models: %s %s worst difference %+.4f ns at %s (flat %.4f, model %.4f, tolerance %.3f)" \
        $mode $corner $difference [join $key " "] $flat_value $model_value $limit]
    }
  }
}

# Write the report
set stream [open $report_file w]
puts $stream "Timing models against flat timing of the hand-off netlist, each mode at each corner"
puts $stream "Figures from $figures_dir, difference = model - flat"
puts $stream ""
puts $stream [format "%-6s %-7s %8s %11s %9s  %-7s  %s" Mode Corner Figures "Worst (ns)" Tolerance Verdict \
  "Worst figure"]
foreach row $rows {
  lassign $row mode corner compared worst untimed verdict
  if {$worst eq ""} {
    puts $stream [format "%-6s %-7s %8d %11s %9s  %-7s  %s" $mode $corner $compared - - $verdict -]
    continue
  }
  lassign $worst difference key flat_value model_value limit
  puts $stream [format "%-6s %-7s %8d %+11.4f %9.3f  %-7s  %s %s %s %s %s %s (flat %.4f, model %.4f)" $mode $corner \
    $compared $difference $limit $verdict {*}$key $flat_value $model_value]
}
puts $stream ""
puts $stream "Worst difference by figure (ns)"
puts $stream [format "%-6s %-7s %8s %8s %8s %8s" Mode Corner Setup Hold "Out max" "Out min"]
foreach row $rows {
  lassign $row mode corner compared worst untimed verdict worst_by_check
  set cells {}
  foreach check {setup hold max min} {
    if {[dict exists $worst_by_check $check]} {
      lappend cells [format %+.4f [dict get $worst_by_check $check]]
    } else {
      lappend cells -
    }
  }
  puts $stream [format "%-6s %-7s %8s %8s %8s %8s" $mode $corner {*}$cells]
}
puts $stream ""
puts $stream "Ports without a figure on either side"
foreach row $rows {
  lassign $row mode corner compared worst untimed verdict
  puts $stream "$mode $corner: [expr {[llength $untimed] ? [join $untimed { }] : {none}}]"
}
foreach failure $failures {
  puts $stream "FAIL $failure"
}
close $stream
puts "check_models: written $report_file"
if {[llength $failures] > 0} {
  puts "MODEL CHECK FAIL"
  exit 1
}
puts "MODEL CHECK PASS"
