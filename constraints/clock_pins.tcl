# Clock structure pins

# Find a pin of the clock muxes by its RTL path
# The netlist is flat, and synthesis joins the instance path with dots into one name, so both spellings are tried.
# A pin that is found under neither stops the read, because a case analysis or clock on nothing would pass silently.
proc clock_pin {path} {
  set instance [file dirname $path]
  set flat [string map {/ .} $instance]/[file tail $path]
  foreach name [list $flat $path] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
      return $pins
    }
  }
  error "clock_pin: no pin $path in the netlist"
}
