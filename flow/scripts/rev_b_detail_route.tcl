source $::env(FLOW_DIR)/ctx_cache/settings.tcl
source $::env(FLOW_DIR)/ctx_cache/route_settings.tcl
read_db $::env(IN_DB)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# Only the nets that the global route stage left without wires are routed, with those of the pins that stopped
# earlier runs of the stage (flow/scripts/route_retry_pins.tcl); every other wire of revision A stays.
source $::env(FLOW_DIR)/scripts/route_retry_pins.tcl
ctx_retry_pins $block
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "rev_b detail route: $open_nets nets to route"
if {![grt::have_routes]} {
  error "rev_b detail route: the database holds no global routes"
}
global_connect
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/rev_b_route_drc.rpt -verbose 1

check_antennas -report_file $report_dir/rev_b_route_antennas.rpt
set markers 0
foreach marker_category [$block getMarkerCategories] {
  incr markers [llength [$marker_category getAllMarkers]]
}
puts "rev_b detail route: $markers violation markers in the database"
write_db $::env(OUT_DB)
