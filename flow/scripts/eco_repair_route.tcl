# Routing ECO of the top on its routed database: repair_design buffers the nets over the slew target on the
# layout's own extraction, mostly long wires to one or two loads, which a split at the loads does not mend.
# Every other cell is locked; only the nets of new or moved cells lose their wires, and an incremental global
# route and the detailed router join them again.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/rename_nets.tcl
if {[array exists final_macro_libs]} {
  array set macro_libs [array get final_macro_libs]
}
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
# the kit's delay cells stay out, or repair takes an HB1xp67 for a repeater
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set block [ord::get_db_block]

# 300 ps, 6% under the Liberty's 320 ps: sign-off read the fast corner's slew 3.5% above the slow corner's
set eco_route_slew_limit 300.0

proc ctx_over_limit {} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] == "input" && [get_property $pin slew_max] > $::eco_route_slew_limit} {
      incr count
    }
  }
  return $count
}
set before [ctx_over_limit]
puts "eco repair route: $before input pins over $eco_route_slew_limit ps of slew"

if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco repair route: the repair is left out in this run"
} elseif {$before > 0} {
  remove_fillers
  global_route -start_incremental
  detailed_placement
  # a cell that repair adds, resizes or that legalisation moves has its nets routed again
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  repair_design -slew_margin 6 -cap_margin 10
  detailed_placement
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE"} {
      continue
    }
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before_cells [$inst getName]] && [dict get $before_cells [$inst getName]] == $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set touched [dict values $touched]
  foreach net $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco repair route: $changed cells added, resized or moved"
  puts "eco repair route: [llength $touched] nets lose their wires"
  global_route -end_incremental
  set flavour_fill_cells {}
  foreach vt {L R SL} {
    foreach cell $fill_cells {
      lappend flavour_fill_cells [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $flavour_fill_cells
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "eco repair route: $violations cells are not legal"
  }
  global_connect
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
  set markers 0
  foreach marker_category [$block getMarkerCategories] {
    incr markers [llength [$marker_category getAllMarkers]]
  }
  puts "eco repair route: $markers violation markers in the database"
}
estimate_parasitics -global_routing
puts "eco repair route: [ctx_over_limit] input pins over $eco_route_slew_limit ps on the new global routes"
write_db $::env(OUT_DB)
