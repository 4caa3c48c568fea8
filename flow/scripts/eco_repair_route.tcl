# A routing ECO in two sessions: STEP=prepare legalizes the changed cells, takes their nets' wires, routes those
# nets globally, fills and writes the database; STEP=route routes every net without wires in detail, run by
# flow/scripts/route_retry.sh, which runs it again while it stops with DRT-1231 on a net that it did not route.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
set step $::env(STEP)
if {$step != "prepare" && $step != "route"} {
  error "eco repair route: unknown step $step"
}
source $::env(FLOW_DIR)/scripts/rename_nets.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set block [ord::get_db_block]

if {$step == "prepare"} {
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

# nothing to change: the routed database as it is (the route step then finds no net to route)
if {[dict size $eco_cells] == 0} {
  puts "eco repair route: no cell to route again"
  write_db $::env(OUT_DB)
  exit
}

set touched [dict create]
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
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      # The clock ECO changes only clock nets, so a routed net of another kind on a changed cell keeps its wire.
      # Routed again, the scan enable of a clock gate on the layout of b97c97a stopped the router on a flop's pin
      # that it found no access point for (DRT-1231), although the pin access alone found one for every pin.
      if {[info exists ::env(TOUCH_TYPES)] && [$net getWire] != "NULL"
          && [lsearch -exact $::env(TOUCH_TYPES) [$net getSigType]] < 0} {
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

set touched [dict values $touched]
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
write_db $::env(OUT_DB)
exit
}

# the route step: the nets of the pins that stopped earlier runs lose their wires, and every signal net with two pins
# or more and no wire is routed from its guides
source $::env(FLOW_DIR)/scripts/route_retry_pins.tcl
ctx_retry_pins $block
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      error "eco repair route: [$net getName] has neither wires nor guides"
    }
    incr open_nets
  }
}
puts "eco repair route: $open_nets nets to route"

# The detailed router reads a routed net's wires at the layer's default width, without the net's rule. In the
# routing ECO of ab3a553 it took the trunk's 96 nm M6 wires for 32 nm ones and routed new nets 64 nm from them,
# where a wide wire needs 72 nm (42 M6 spacing markers at sign-off). While it runs, each routed net with a wide rule is
# therefore held as special wiring of its own shapes, which the router keeps clear of as it does the power grid,
# and without its guides, so that the router does not route it again. A rule of spacing alone needs no hold. Note
# that the router drops a held net's regular wires: the trunk of de7a974, held with a spacing rule, came out of
# the routing ECO unrouted, so a wide rule would need its wires rebuilt after the route.
proc ctx_wide_rule {rule} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] != "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule != "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      return 1
    }
  }
  return 0
}

proc ctx_hold_rule_nets {block} {
  set held {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule == "NULL" || [$net getWire] == "NULL" || [$net isSpecial] || ![ctx_wide_rule $rule]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point x] [$point y] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            STRIPE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $guides]
  }
  return $held
}

proc ctx_release_rule_nets {held} {
  foreach entry $held {
    lassign $entry net guides
    $net destroySWires
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper term
      set new_guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new_guide setIsJumper $jumper
      $new_guide setIsConnectedToTerm $term
    }
  }
}

if {$open_nets > 0} {
  global_connect
  set held [ctx_hold_rule_nets $block]
  puts "eco repair route: [llength $held] routed nets with a rule held as special wiring"
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
  ctx_release_rule_nets $held
}
set markers 0
foreach marker_category [$block getMarkerCategories] {
  incr markers [llength [$marker_category getAllMarkers]]
}
puts "eco repair route: $markers violation markers in the database"
write_db $::env(OUT_DB)
