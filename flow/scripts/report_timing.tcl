source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc section {report title text} {
  puts $report "$title\n\n$text\n"
}
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set summary [utl::teeStringEnd]
section $report "corner $corner, mode $::env(MODE), placement parasitics" $summary

# endpoints by slack, then the worst paths in full
utl::teeStringBegin
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack -format end
set endpoints [utl::teeStringEnd]
section $report "worst setup endpoints" $endpoints
utl::teeStringBegin
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
set paths [utl::teeStringEnd]
section $report "worst setup paths" $paths

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout
set electrical [utl::teeStringEnd]
section $report "slew, capacitance and fanout" $electrical
close $report
