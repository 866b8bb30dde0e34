# Picture of a routed stage

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(STAGE_DIR)/afd.def

# Draw the signal wires without the met5 straps and the fill
set options {}
foreach layer {li1 met5 via4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -width 1400 {*}$options $env(STAGE_DIR)/afd_routed.png
puts "picture: written $env(STAGE_DIR)/afd_routed.png"
