# The detailed route of revision A's routing ECOs, in a session of its own on the database that eco_prepare.tcl
# wrote: the nets of the timing ECO's cells have lost their wires and have global routes; every other wire stays
# (eco_prepare.tcl gives the reason for a session of its own).
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco detail route: $open_nets nets to route"
if {$open_nets == 0} {
  error "eco detail route: no net to route; the routing ECO's preparation took no wire"
}
if {![grt::have_routes]} {
  error "eco detail route: the database holds no global routes"
}

# The routing ECO holds a routed net with a wide rule as special wiring through its detailed route, since the router
# reads such wires at the layer's default width (eco_repair_route.tcl). This session has no such hold, so it stops
# on a database that has such a net.
set wide 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL" || [$net isSpecial] || [$net getWire] == "NULL"} {
    continue
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] != "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule != "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      puts "eco detail route: [$net getName] is routed with the wide rule [$rule getName]"
      incr wide
      break
    }
  }
}
if {$wide > 0} {
  error "eco detail route: $wide routed nets have a wide rule, which this session does not hold"
}

# The pin access that the earlier routes stored in the database (each instance's access index, each master's access
# points and each pin's preferred one) is dropped, so that the router computes the access of every pin afresh, as
# in the top's first detailed route. With it kept, the first routing ECO on the top built at 7c6e897 stopped with
# DRT-1231 on the scan input pin of u_victim_buffer.u_tags.gen_tag[14].tag_q[29], in this session too.
set max_index -1
foreach inst [$block getInsts] {
  set index [$inst getPinAccessIdx]
  if {$index > $max_index} {
    set max_index $index
  }
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    for {set index 0} {$index <= $max_index} {incr index} {
      $master clearPinAccess $index
    }
    incr masters
  }
}
puts "eco detail route: stored pin access dropped (indices 0 to $max_index of $masters masters)"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $::env(REPORT_DIR)/$::env(DRC_REPORT) -verbose 1
set markers 0
foreach marker_category [$block getMarkerCategories] {
  incr markers [llength [$marker_category getAllMarkers]]
}
puts "eco detail route: $markers violation markers in the database"
write_db $::env(OUT_DB)
