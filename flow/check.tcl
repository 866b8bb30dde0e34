# Sardine-AFD structure checks

source [file join [file dirname [info script]] settings common.tcl]
set place_dir $env(PLACE_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# The cells' timing arcs serve to trace unconstrained endpoints to their starts
read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]

# Check every macro is legal
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "check: $supply_pins supply pins checked"
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# The pins listed under one warning of check_setup -verbose
# A count that differs from the lines listed under it fails.
proc report_list {text title mode} {
  set lines [split $text "\n"]
  set index [lsearch -regexp $lines "There are \[0-9\]+ $title"]
  if {$index < 0} {
    return {}
  }
  regexp {There are ([0-9]+) } [lindex $lines $index] -> count
  set pins {}
  foreach line [lrange $lines [expr {$index + 1}] end] {
    if {![regexp {^  (\S+)$} $line -> pin]} {
      break
    }
    lappend pins $pin
  }
  if {[llength $pins] != $count} {
    fail "$mode: $count $title announced, [llength $pins] listed"
  }
  return $pins
}

# Why an unconstrained endpoint is not behind held clocks ("" when it is)
proc held_endpoint {endpoint unclocked} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $endpoint -> inst_name pin_name]} {
    return "not a pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return "no instance $inst_name"
  }
  if {[[$inst getMaster] isBlock]} {
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
        lappend clocks "$inst_name/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $clocks] == 0} {
      return "macro input with no clock pin"
    }
    foreach clock $clocks {
      if {$clock ni $unclocked} {
        return "macro clock $clock is not held"
      }
    }
    return ""
  }
  set starts [get_fanin -to [get_pins $endpoint] -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return "no startpoint"
  }
  foreach start $starts {
    if {[get_full_name $start] ni $unclocked} {
      return "launched from [get_full_name $start], which is not held"
    }
  }
  return ""
}

# Check every mode for unmatched constraints and unconstrained endpoints
foreach mode {acq mon shift} {
  set log $place_dir/timing-$mode.log
  set report $place_dir/timing-$mode.rpt
  if {![file exists $log] || ![file exists $report]} {
    fail "$mode: no timing log or report"
    continue
  }
  set inside 0
  set warnings 0
  set stream [open $log]
  set log_text [read $stream]
  close $stream
  foreach line [split $log_text "\n"] {
    if {[string match "timing: reading constraints*" $line]} {
      set inside 1
    } elseif {[string match "timing: constraints read*" $line]} {
      set inside 0
    } elseif {$inside && [regexp {WARNING|Warning|ERROR} $line]} {
      puts "check: $mode: $line"
      incr warnings
    }
  }
  if {$warnings > 0} {
    fail "$mode: $warnings warnings while the constraints were read"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {timing: [a-z]+ setup WNS} $log_text]} {
    fail "$mode: the timing report did not finish"
  }
  # Clock pins held constant or left unclocked in this mode
  set unclocked [report_list $text {unclocked register/latch pins} $mode]
  if {[llength $unclocked] > 0} {
    puts "check: $mode: note: [llength $unclocked] clock pins unclocked or held constant"
  }
  # An unconstrained endpoint stands only where the mode holds the clock of
  # both its ends: an input of a macro whose clock pins are all unclocked, or
  # a register input whose every startpoint is such a clock pin.  In shift the
  # SRAM clocks are gated off by scan_en, so their inputs and the registers
  # that capture their read data carry no timing check there.
  set endpoints [report_list $text {unconstrained endpoints} $mode]
  set held 0
  foreach endpoint $endpoints {
    set reason [held_endpoint $endpoint $unclocked]
    if {$reason ne ""} {
      fail "$mode: unconstrained endpoint $endpoint: $reason"
    } else {
      incr held
    }
  }
  if {$held > 0} {
    puts "check: $mode: note: $held unconstrained endpoints, all behind clocks that the mode holds"
  }
  puts "check: $mode constraints checked"
}

if {$failures > 0} {
  error "check: $failures failures"
}
puts "check: passed"
