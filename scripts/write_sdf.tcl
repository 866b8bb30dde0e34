# Sardine-AFD delays for simulation

set flow [file join [file dirname [info script]] .. flow]
source [file join $flow settings finish.tcl]
set corner $env(SDF_CORNER)
set out $env(SDF_OUT)

# Read one corner alone
read_liberty [file join [file dirname $env(LIB_SLOW)] [dict get $view_corners $corner].lib]
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $env(SDF_DATABASE)
read_spef $env(SDF_SPEF)

# Drive the ports as the chip does
# No mode is read, because its case analysis would hold one leg of the clock mux and scan_en still, and simulation
# switches them. The drivers and loads come with the derates, which the written cell delays do not carry.
read_sdc [file join [file dirname $env(SDC_ACQ)] electrical.sdc]

# Write every arc, those that no clock times included
write_sdf -divider . -digits 4 -compute_unused_arcs $out
puts "write_sdf: written $out at $corner from $env(SDF_DATABASE) and $env(SDF_SPEF)"

