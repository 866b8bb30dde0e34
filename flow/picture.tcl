# Picture of a stage

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(STAGE_DIR)/afd.def

# Draw cells, macros and blockages under the met5 straps
set options {}
foreach layer {li1 met1 met2 met3 met4 mcon via via2 via3 via4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Shape Types/Pins} false]
save_image -width 1400 {*}$options $env(STAGE_DIR)/afd.png
puts "picture: written $env(STAGE_DIR)/afd.png"
