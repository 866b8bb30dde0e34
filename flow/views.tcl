# Sardine-AFD hand-off views of one corner

set flow [file dirname [info script]]
source [file join $flow settings common.tcl]
source [file join $flow settings finish.tcl]
set out $env(STAGE_DIR)
set corner $env(VIEW_CORNER)
set final [file dirname $env(STAGE_INPUT)]

# Read one corner alone
# With several corners loaded, a fast view takes the slow clock-to-output and hides hold at the chip level.
read_liberty [file join [file dirname $env(LIB_SLOW)] [dict get $view_corners $corner].lib]
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $env(STAGE_INPUT)

# Read acquisition without port driving cells
# A driving cell on the clock ports would be counted into every arc of the model.
rename set_driving_cell set_driving_cell_as_read
proc set_driving_cell {args} {
  puts "views: port driving cell left out of the model"
}
set ::clock_tree_built 1
read_sdc $env(SDC_ACQ)
rename set_driving_cell {}
rename set_driving_cell_as_read set_driving_cell
read_spef $final/afd_$corner.spef

# Write the timing model
write_timing_model -library_name afd_top_$corner -cell_name afd_top $out/afd_top_$corner.lib
puts "views: written $out/afd_top_$corner.lib"

# Write the abstract and the constraints once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/afd_top.lef
  puts "views: written $out/afd_top.lef"
  foreach mode {acq mon shift} {
    file copy -force $env(SDC_[string toupper $mode]) $out/afd_$mode.sdc
  }
  foreach name {functional.sdc electrical.sdc clock_pins.tcl} {
    file copy -force [file join [file dirname $env(SDC_ACQ)] $name] $out/$name
  }
  file copy -force $final/afd.v $out/afd.v
  foreach spef [glob $final/afd_*.spef] {
    file copy -force $spef $out/[file tail $spef]
  }
  puts "views: constraints, netlist and parasitics copied to $out"
}
