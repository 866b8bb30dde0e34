# Sardine-AFD antenna check of a routed DEF

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(ANTENNA_DEF)
set nets [check_antennas -report_file $env(ANTENNA_REPORT)]
puts "antenna_check: $nets nets break the antenna rules"
