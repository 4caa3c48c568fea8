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

# 300 ps, since sign-off read the fast corner's slew 3.5% above the slow corner's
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

set eco_cells [dict create]
if {[info exists ::env(CHANGED)] && $::env(CHANGED) != ""} {
  set file [open $::env(CHANGED)]
  foreach name [split [read $file] "\n"] {
    if {$name != ""} {
      dict set eco_cells $name 1
    }
  }
  close $file
}
set repair [expr {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0)}]

# nothing to change: the routed database as it is
if {[dict size $eco_cells] == 0 && !($repair && $before > 0)} {
  puts "eco repair route: no cell to route again"
  write_db $::env(OUT_DB)
  exit
}

set touched [dict create]
set changed 0
remove_fillers
global_route -start_incremental
detailed_placement

# Each pin of a cell that the timing ECO changed is connected again, so that the incremental router sees its net.
if {[dict size $eco_cells] > 0} {
  set fresh 0
  foreach name [dict keys $eco_cells] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "eco repair route: $name, changed by the timing ECO, is not in the database"
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      # The incremental router knows only the nets that existed when it started, so a net that an earlier
      # session created is made again here.
      if {[$net getWire] == "NULL" && [llength [$net getGuides]] == 0} {
        set net_name [$net getName]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set sig_type [$net getSigType]
        $net rename "${net_name}_old"
        set new_net [odb::dbNet_create $block $net_name]
        $new_net setSigType $sig_type
        foreach old_iterm $iterms {
          $old_iterm disconnect
          $old_iterm connect $new_net
        }
        foreach old_bterm $bterms {
          $old_bterm disconnect
          $old_bterm connect $new_net
        }
        odb::dbNet_destroy $net
        set net $new_net
        incr fresh
      } else {
        foreach net_iterm [$net getITerms] {
          $net_iterm disconnect
          $net_iterm connect $net
        }
      }
      dict set touched [$net getName] $net
    }
  }
  puts "eco repair route: [dict size $eco_cells] cells from the timing ECO, $fresh of their nets made again"
}

if {!$repair} {
  puts "eco repair route: the repair is left out in this run"
} elseif {$before > 0} {
  # cells changed by repair
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  repair_design -slew_margin 6 -cap_margin 10
  detailed_placement
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] == "CORE_SPACER"} {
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

# every net with two pins or more has a route or a global route
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] == "NULL" && [llength [$net getGuides]] == 0} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "eco repair route: [$net getName] has no route"
    }
  }
}
if {$unrouted > 0} {
  error "eco repair route: $unrouted nets have no route after the global route"
}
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
if {[llength $touched] > 0} {
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
}
set markers 0
foreach marker_category [$block getMarkerCategories] {
  incr markers [llength [$marker_category getAllMarkers]]
}
puts "eco repair route: $markers violation markers in the database"
write_db $::env(OUT_DB)
