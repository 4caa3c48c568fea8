source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# the kit's delay cells serve hold repair, at fewer cells than buffer chains
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set report_dir $::env(REPORT_DIR)

source $::env(FLOW_DIR)/scripts/pins_off_corners.tcl
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_global_route.rpt -verbose

# repair on global-route parasitics, then legalisation and a whole global route again, which here takes
# a minute where the incremental route of the many slightly moved cells took over twenty
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# slew is repaired with a margin, since extraction of the routed layout reads it up to 2% higher
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 40
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_after_repair.rpt -verbose

set violations [check_placement -verbose]
if {$violations > 0} {
  error "global route: $violations cells are not legal"
}
global_connect

estimate_parasitics -global_routing
report_design_area
report_clock_skew
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
write_db $::env(OUT_DB)
