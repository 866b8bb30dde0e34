# Sardine-AFD timing of one mode

source [file join [file dirname [info script]] settings common.tcl]
set mode $env(MODE)
set out $env(STAGE_DIR)

read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $env(STAGE_INPUT)
puts "timing: reading constraints"
read_sdc $env(SDC_[string toupper $mode])
puts "timing: constraints read"
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report the mode at the slow corner with ideal clocks
set report $out/timing-$mode.rpt
puts "timing: $mode"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
check_setup -verbose >> $report
puts [format "timing: %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
