# Sardine-AFD structure checks

source [file join [file dirname [info script]] settings common.tcl]
set place_dir $env(PLACE_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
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
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
    fail "$mode: $count unconstrained endpoints"
  }
  # Report clock pins held constant or left unclocked
  # Their registers would also show as unconstrained endpoints, which fail above.
  if {[regexp {There are ([0-9]+) unclocked register/latch pins} $text -> count]} {
    puts "check: $mode: note: $count clock pins unclocked or held constant"
  }
  puts "check: $mode constraints checked"
}

if {$failures > 0} {
  error "check: $failures failures"
}
puts "check: passed"
