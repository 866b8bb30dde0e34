# det_clk insertion report for the hand-off
#   tclsh scripts/insertion_report.tcl CLOCK_TREE.tsv CHECK.log REPORT.rpt TABLE.rst

if {$argc != 4} {
  puts "usage: tclsh scripts/insertion_report.tcl CLOCK_TREE.tsv CHECK.log REPORT.rpt TABLE.rst"
  exit 2
}
lassign $argv table_file log_file report_file rst_file
set modes {acq pll_clk mon xtal_clk}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set sram_count 16

proc stop {message} {
  puts "insertion_report: $message"
  puts "INSERTION REPORT FAIL"
  exit 1
}

foreach file [list $table_file $log_file] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "no file $file"
  }
}

# Read the measured table
set stream [open $table_file]
set header [split [gets $stream] "\t"]
set rows [dict create]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set values [split $line "\t"]
  if {[llength $values] != [llength $header]} {
    stop "unreadable row in $table_file: $line"
  }
  set row [dict create]
  foreach key $header value $values {
    dict set row $key $value
  }
  dict set rows [dict get $row mode],[dict get $row corner] $row
}
close $stream
puts "insertion_report: [dict size $rows] rows in $table_file"

# Hold every functional row to a complete measurement
dict for {mode source} $modes {
  foreach corner $corners {
    if {![dict exists $rows $mode,$corner]} {
      stop "no measurement of $mode at $corner"
    }
    set row [dict get $rows $mode,$corner]
    foreach key {sinks sram_pins insertion_min_ns insertion_max_ns skew_ns gates gates_unreached gate_min_ns gate_max_ns} {
      if {![dict exists $row $key] || ![string is double -strict [dict get $row $key]]} {
        stop "$mode $corner: no figure for $key"
      }
    }
    if {[dict get $row sram_pins] != $sram_count} {
      stop "$mode $corner: [dict get $row sram_pins] SRAM clock pins measured, not $sram_count"
    }
    if {[dict get $row gates_unreached] != 0} {
      stop "$mode $corner: [dict get $row gates_unreached] clock-gate inputs not reached by det_clk"
    }
    if {[dict get $row parasitics] ne "SPEF"} {
      stop "$mode $corner: parasitics [dict get $row parasitics], not extracted"
    }
  }
}

# Read the verdict of the clock tree check
set verdict ""
set fail_lines {}
set sram_rows [dict create]
set tied_pins {}
set stream [open $log_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^CLOCK TREE CHECK (PASS|FAIL)$} $line]} {
    set verdict $line
  } elseif {[regexp {^check_clock_tree: FAIL (.*)$} $line -> text]} {
    lappend fail_lines $text
  } elseif {[regexp {^check_clock_tree: sram (\S+) (\S+) (\S+) behind (\S+) input (\S+) ns pin (\S+) ns$} $line -> \
    mode corner pin gate gate_time pin_time]} {
    dict set sram_rows $pin gate $gate
    dict set sram_rows $pin $mode,$corner [list $gate_time $pin_time]
  } elseif {[regexp {^check_clock_tree: tied (\S+) is tied low and not clocked} $line -> pin]} {
    lappend tied_pins $pin
  }
}
close $stream
if {$verdict eq ""} {
  stop "no verdict in $log_file, so the clock tree check did not finish"
}

# Hold the SRAM gates to a figure in acq and mon at ss
if {[dict size $sram_rows] != $sram_count} {
  stop "[dict size $sram_rows] gated SRAM clock pins in $log_file, not $sram_count"
}
dict for {pin row} $sram_rows {
  foreach mode {acq mon} {
    if {![dict exists $row $mode,ss_100C_1v60]} {
      stop "no figure for $pin in $mode at ss_100C_1v60"
    }
  }
}
if {[llength $tied_pins] != 0} {
  stop "[llength $tied_pins] tied SRAM clock pins in $log_file, where every SRAM clock pin is gated"
}

# Ranges of one row
proc range {row {prefix insertion_}} {
  format "%.3f to %.3f" [dict get $row ${prefix}min_ns] [dict get $row ${prefix}max_ns]
}

proc every_sink {row} {
  format "%.3f to %.3f" [expr {min([dict get $row insertion_min_ns], [dict get $row gate_min_ns])}] \
    [expr {max([dict get $row insertion_max_ns], [dict get $row gate_max_ns])}]
}

# Write the report
set first [dict get $rows acq,ss_100C_1v60]
set registers [expr {[dict get $first sinks] - $sram_count}]
set stream [open $report_file w]
puts $stream "det_clk insertion delay of afd_top"
puts $stream ""
puts $stream "Written by make views (scripts/insertion_report.tcl) from the table of scripts/check_clock_tree.tcl,"
puts $stream "which times the final DEF with its extracted parasitics in one session for each mode and corner."
puts $stream ""
puts $stream "Insertion delay is the arrival of the rising edge at a sink, from the source pin (pll_clk in acq,"
puts $stream "xtal_clk in mon) through the clock mux, midway between the early and the late arrival of the"
puts $stream "constraints' 5% derate, with the source pin driven by a buf_4. The sinks are $registers registers and"
puts $stream "latches, the $sram_count gated SRAM clock pins and the [dict get $first gates] clock-gate inputs. Skew is the spread over the"
puts $stream "registers and SRAM pins, which the clock gates stand ahead of. The SRAMs have a typical view only, so"
puts $stream "their clock pin loads at ss and ff are estimates."
puts $stream ""
puts $stream [string trimright [format "%-5s %-8s %-13s %-22s %-6s %-22s %s" Mode Source Corner "Registers and SRAMs" \
  Skew "Clock-gate inputs" "Every sink"]]
puts $stream [string trimright [format "%-5s %-8s %-13s %-22s %-6s %-22s %s" "" "" "" "(ns)" "(ns)" "(ns)" "(ns)"]]
dict for {mode source} $modes {
  foreach corner $corners {
    set row [dict get $rows $mode,$corner]
    puts $stream [format "%-5s %-8s %-13s %-22s %-6.3f %-22s %s" $mode $source $corner [range $row] \
      [dict get $row skew_ns] [range $row gate_] [every_sink $row]]
  }
}
puts $stream ""
puts $stream ""
puts $stream "Each SRAM clock pin has a clock gate of its own beside the macro. Arrival at ss_100C_1v60:"
puts $stream ""
puts $stream [format "%-36s %-42s %-19s %s" "SRAM clock pin" "Clock gate" "acq input, pin" "mon input, pin"]
puts $stream [format "%-36s %-42s %-19s %s" "" "" "(ns)" "(ns)"]
dict for {pin row} $sram_rows {
  set figures {}
  foreach mode {acq mon} {
    lassign [dict get $row $mode,ss_100C_1v60] gate_time pin_time
    lappend figures [format "%.3f, %.3f" $gate_time $pin_time]
  }
  puts $stream [format "%-36s %-42s %-19s %s" $pin [dict get $row gate] {*}$figures]
}
puts $stream ""
puts $stream "Specification: 3.0 to 3.6 ns at ss_100C_1v60 in acq and mon, skew at most 0.6 ns in every mode."
puts $stream "Clock tree check: $verdict"
foreach line $fail_lines {
  puts $stream "  $line"
}
close $stream
puts "insertion_report: written $report_file"

# Write the table for the integration notes
set stream [open $rst_file w]
set rule "===== ============== ==================== ========= ==================== ===================="
puts $stream $rule
puts $stream "Mode  Corner         Registers and SRAMs  Skew (ns) Clock-gate inputs    Every sink (ns)"
puts $stream "                     (ns)                           (ns)"
puts $stream $rule
dict for {mode source} $modes {
  foreach corner $corners {
    set row [dict get $rows $mode,$corner]
    puts $stream [format "%-5s %-14s %-20s %-9.3f %-20s %s" $mode $corner [range $row] [dict get $row skew_ns] \
      [range $row gate_] [every_sink $row]]
  }
}
puts $stream $rule
close $stream
puts "insertion_report: written $rst_file"
puts "INSERTION REPORT PASS"
