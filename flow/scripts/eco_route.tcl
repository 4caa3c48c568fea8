# Routing ECO on the routed database, ahead of the swap-only ECO stage: a net whose loads see more slew than the
# stage's limit on the layout's own extraction is split, its loads sorted by height into two halves, each driven
# by a buffer at the centre of its half. Every other cell stays where it is; only the split nets lose their wires,
# and an incremental global route and the detailed router join them again. Without such a net the database is
# written unchanged and the router does not run.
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set block [ord::get_db_block]

# 300 ps, 6% under the Liberty's 320 ps: sign-off read the fast corner's slew 3.5% above the slow corner's that
# this session reports, on the net of the partition that led to this stage
set eco_route_slew_limit 300.0
set split_buffer BUFx6f_ASAP7_75t_SL

proc ctx_pin_of {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# signal nets with a load over the limit, driven by a cell of the core
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] == "CLOCK" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [[[$driver getInst] getMaster] getType] != "CORE"} {
    continue
  }
  set worst 0.0
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
      set pin [ctx_pin_of $load]
      if {$pin != ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$worst > $eco_route_slew_limit && $loads >= 2} {
    lappend split_nets [list $net $worst]
  }
}
puts "eco route: [llength $split_nets] nets over $eco_route_slew_limit ps of slew"

# A run may leave the splitting out (ECO_ROUTE_SPLIT=0), and the database is then written unchanged. A split puts
# its buffers at the loads, which mends a net of many loads but not a long wire to few loads.
if {[info exists ::env(ECO_ROUTE_SPLIT)] && $::env(ECO_ROUTE_SPLIT) == 0} {
  puts "eco route: splitting is left out in this run"
  set split_nets {}
}

if {[llength $split_nets] > 0} {
  remove_fillers
  global_route -start_incremental
  # the detailed placer's state, which insert_buffer needs
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set index 0
  foreach entry $split_nets {
    lassign $entry net worst
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend loads [list $y $x [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set loads [lsort -real -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    set name [$net getName]
    foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $part {
        lassign $load y x pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins $pin
      }
      set cx [expr {$sx / [llength $part] / 1000.0}]
      set cy [expr {$sy / [llength $part] / 1000.0}]
      insert_buffer -buffer_cell $split_buffer -net $name -load_pins $pins -location [list $cx $cy] \
        -buffer_name eco_split_$index -net_name eco_split_${index}_net
      incr index
    }
    puts "eco route: $name, [llength $loads] loads at up to [format %.1f $worst] ps, split over two buffers"
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[[$inst getMaster] getType] != "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: $index buffers, [llength $touched] nets lose their wires"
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
    error "eco route: $violations cells are not legal"
  }
  global_connect
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
  set markers 0
  foreach marker_category [$block getMarkerCategories] {
    incr markers [llength [$marker_category getAllMarkers]]
  }
  puts "eco route: $markers violation markers in the database"
}
write_db $::env(OUT_DB)
