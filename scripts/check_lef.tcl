# Hand-off abstract check
#   tclsh scripts/check_lef.tcl ABSTRACT.lef FINAL.def

if {$argc != 2} {
  puts "usage: tclsh scripts/check_lef.tcl ABSTRACT.lef FINAL.def"
  exit 2
}
lassign $argv lef_file def_file
set signal_layers {north met2 south met2 west met3 east met3}
set supply_layer met5
set tolerance 0.0005
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_lef: FAIL $message"
}

proc stop {message} {
  puts "check_lef: $message"
  puts "LEF CHECK FAIL"
  exit 1
}

# Side that a pin name belongs to
proc planned_side {name} {
  switch -glob -- $name {
    smp_data* - smp_valid* { return west }
    dec_* { return east }
    s_axi_* { return north }
    default { return south }
  }
}

foreach file [list $lef_file $def_file] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "no file $file"
  }
}

# Read the abstract
puts "check_lef: reading $lef_file"
set macro ""
set width ""
set height ""
set pins [dict create]
set obstructions [dict create]
set section ""
set pin ""
set layer ""
set stream [open $lef_file]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "MACRO"} {
    if {$macro ne ""} {
      stop "more than one macro in $lef_file"
    }
    set macro [lindex $words 1]
  } elseif {$keyword eq "SIZE" && $section eq ""} {
    set width [lindex $words 1]
    set height [lindex $words 3]
  } elseif {$keyword eq "PIN"} {
    set section pin
    set pin [lindex $words 1]
    set layer ""
    dict set pins $pin [dict create use SIGNAL shapes {}]
  } elseif {$section eq "pin" && $keyword eq "USE"} {
    dict set pins $pin use [lindex $words 1]
  } elseif {$section eq "pin" && $keyword eq "END" && [lindex $words 1] eq $pin} {
    set section ""
  } elseif {$keyword eq "OBS"} {
    set section obstruction
    set layer ""
  } elseif {$section eq "obstruction" && $line eq "END"} {
    set section ""
  } elseif {$section ne "" && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$section ne "" && $keyword eq "RECT"} {
    if {[lindex $words 1] eq "MASK"} {
      set words [lreplace $words 1 2]
    }
    set box [lrange $words 1 4]
    if {$layer eq "" || [llength $box] != 4} {
      stop "unreadable shape in $lef_file: $line"
    }
    if {$section eq "pin"} {
      dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end [list $layer {*}$box]]
    } else {
      dict lappend obstructions $layer $box
    }
  } elseif {$section ne "" && $keyword eq "POLYGON"} {
    stop "a polygon in $lef_file, which this check does not read: $line"
  }
}
close $stream
if {$macro eq "" || $width eq "" || [dict size $pins] == 0} {
  stop "no macro with a size and pins in $lef_file"
}
puts "check_lef: macro $macro, $width by $height um, [dict size $pins] pins, obstructions on\
  [lsort [dict keys $obstructions]]"

# Read the pins, the outline and the wiring layers of the layout
puts "check_lef: reading $def_file"
set def_pins [dict create]
set wire_layers [dict create]
set units ""
set die ""
set section ""
set stream [open $def_file]
while {[gets $stream line] >= 0} {
  if {$section eq "NETS"} {
    if {[string match "END NETS*" $line]} {
      set section ""
    } elseif {[string first "NEW " $line] >= 0 || [string first "ROUTED " $line] >= 0} {
      foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        dict set wire_layers $layer 1
      }
    }
  } elseif {$section eq "PINS"} {
    if {[string match "END PINS*" $line]} {
      set section ""
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set pin $name
      dict set def_pins $pin SIGNAL
    }
    if {[regexp {\+\s+USE\s+(\S+)} $line -> use]} {
      dict set def_pins $pin $use
    }
  } elseif {[string is space [string index $line 0]]} {
    continue
  } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> number]} {
    set units $number
  } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^(PINS|NETS)\s} $line -> name]} {
    set section $name
  }
}
close $stream
if {$units eq "" || $die eq "" || [dict size $def_pins] == 0 || [dict size $wire_layers] == 0} {
  stop "no units, outline, pins or wiring in $def_file"
}
set wire_layers [lsort [dict keys $wire_layers]]
puts "check_lef: layout with [dict size $def_pins] pins and signal wiring on $wire_layers"

# Compare the outline
lassign $die x1 y1 x2 y2
set die_width [expr {($x2 - $x1) / double($units)}]
set die_height [expr {($y2 - $y1) / double($units)}]
if {$x1 != 0 || $y1 != 0} {
  fail "the layout's outline does not start at the origin"
}
if {abs($width - $die_width) > $tolerance || abs($height - $die_height) > $tolerance} {
  fail "size $width by $height um against the layout's $die_width by $die_height um"
}

# Compare the pin lists
dict for {name use} $def_pins {
  if {![dict exists $pins $name]} {
    fail "$name of the layout is missing"
  } elseif {[dict get $pins $name use] ne $use} {
    fail "$name is [dict get $pins $name use] here and $use in the layout"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $def_pins $name]} {
    fail "$name is not a pin of the layout"
  }
}

# Check each pin's layer and side
set counts [dict create north 0 south 0 west 0 east 0]
set supply_pins {}
dict for {name pin} $pins {
  set shapes [dict get $pin shapes]
  if {[llength $shapes] == 0} {
    fail "$name has no shape"
    continue
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_layer} {
        fail "supply pin $name has a shape on [lindex $shape 0], not $supply_layer"
        break
      }
    }
    continue
  }
  set side [planned_side $name]
  foreach shape $shapes {
    lassign $shape layer sx1 sy1 sx2 sy2
    set edges {}
    if {abs($sx1) <= $tolerance} {
      lappend edges west
    }
    if {abs($sx2 - $width) <= $tolerance} {
      lappend edges east
    }
    if {abs($sy1) <= $tolerance} {
      lappend edges south
    }
    if {abs($sy2 - $height) <= $tolerance} {
      lappend edges north
    }
    if {$side ni $edges} {
      fail "$name lies at ($sx1 $sy1 $sx2 $sy2), not on the $side edge"
    } elseif {$layer ne [dict get $signal_layers $side]} {
      fail "$name is on $layer at the $side edge, not [dict get $signal_layers $side]"
    }
  }
  dict incr counts $side
}
puts "check_lef: signal pins north [dict get $counts north], south [dict get $counts south],\
  west [dict get $counts west], east [dict get $counts east]; supply pins [lsort $supply_pins]"
if {[llength $supply_pins] == 0} {
  fail "no supply pin"
}

# Check the obstructions
# Every layer that carries the layout's signal wiring is obstructed over the whole block, and no other routing
# layer is, so the supply straps stay open.
foreach layer $wire_layers {
  set whole 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $tolerance && $by1 <= $tolerance && $bx2 >= $width - $tolerance && $by2 >= $height - $tolerance} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    fail "$layer carries signal wiring and is not obstructed over the whole block"
  }
}
foreach layer [dict keys $obstructions] {
  if {[regexp {^(li|met)\d+$} $layer] && $layer ni $wire_layers} {
    fail "obstruction on $layer, which carries no signal wiring"
  }
}

if {[llength $failures] > 0} {
  puts "check_lef: faults found: [llength $failures]"
  puts "LEF CHECK FAIL"
  exit 1
}
puts "LEF CHECK PASS"
