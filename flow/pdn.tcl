# Sardine-AFD power grid

source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings pdn.tcl]
set out $env(STAGE_DIR)

read_db $env(STAGE_INPUT)

# Connect the supplies
# The SRAMs name their supplies vccd1 and vssd1.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch -offset $strap_met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch -offset $strap_met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macros' met4 supply pins to the met5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -grid_over_boundary \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Check every supply
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins unconnected"
}
puts "pdn: every supply pin is connected"

write_db $out/afd.odb
write_def $out/afd.def
puts "pdn: written $out/afd.odb"
