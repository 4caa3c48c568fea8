# Repair after the global route stage, on its routes. Incremental rounds route only the nets that changed, so that
# the long nets keep the routes that timing was repaired on; the incremental router stopped with GRT-0228 on the
# top, which then routes the whole design again after its repair.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "global route repair: the database holds no global routes"
}

# the worst slew at the loads of a net
proc ctx_net_slew {net} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin != ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# A clock net driven by a logic cell (the register clock's test multiplexer) carries the tree's slew limit of the
# SDC only if a buffer drives its wire: such a net over the limit gets a buffer of the trunk's size beside its
# driver, which drives every load of the net.
proc ctx_buffer_clock_drivers {} {
  global trunk_buffer clock_slew_limit
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[ctx_net_slew $net] <= $clock_slew_limit} {
      continue
    }
    set slew [ctx_net_slew $net]
    set loads {}
    set load_iterms {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
        lappend load_iterms $load
      }
    }
    lassign [$driver getAvgXY] found x y
    set name clkdrive_$count
    insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / 1000.0 + 1.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    # with one load, insert_buffer names the buffer itself: it is found from the load's new net
    set output [[lindex $load_iterms 0] getNet]
    $output setSigType CLOCK
    set buffer [[$output getFirstOutput] getInst]
    puts "global route repair: [$net getName] from [[$driver getInst] getName] ([$master getName]) on\
      [$buffer getName] ([[$buffer getMaster] getName]), [format %.1f $slew] ps before"
    incr count
  }
  return $count
}
set clock_slew_limit 60.0
# The routed top of d9e82f9 had 841 nets over 300 ps of slew at SS, mostly long wires to two loads that this
# repair had read under the limit at 10% of margin: the repair now aims at 25% below the limit.
set grt_repair_slew_margin 25
# On the top of cc249b5 a second round stopped in the incremental router during its setup repair (GRT-0228, a
# horizontal edge usage of 65535), after the first round had taken setup from -357.6 ps to -83.8 ps. What is left
# goes to the ECO stages on the routed database.
set grt_repair_rounds 1
# On the top of a152dad the first round stopped the same way, after its slew repair, so the top repairs on the
# loaded routes and routes the whole design again (0 keeps the incremental rounds out).
set grt_repair_incremental 0

# as in the global route stage, the threshold-voltage move is left out beside the kit's delay cells
set setup_repair_args {}
if {[info exists hold_delay_cells]} {
  set setup_repair_args -skip_vt_swap
}

estimate_parasitics -global_routing
puts "global route repair: loaded, setup [format %.1f [sta::worst_slack -max]] ps, hold\
  [format %.1f [sta::worst_slack -min]] ps"
if {$grt_repair_incremental} {
  for {set round 0} {$round < $grt_repair_rounds} {incr round} {
    global_route -start_incremental
    # the detailed placer's state, which insert_buffer needs to place a buffer on a net of one load
    detailed_placement
    set buffered [ctx_buffer_clock_drivers]
    repair_design -slew_margin $grt_repair_slew_margin -cap_margin 10
    repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$setup_repair_args
    repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 40
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    puts "global route repair: round $round, $buffered clock drivers buffered, setup\
      [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
    report_check_types -max_slew -max_capacitance -violators
  }
} else {
  # repair on the loaded routes, then one whole global route
  detailed_placement
  set buffered [ctx_buffer_clock_drivers]
  repair_design -slew_margin $grt_repair_slew_margin -cap_margin 10
  repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$setup_repair_args
  repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 40
  detailed_placement
  estimate_parasitics -global_routing
  puts "global route repair: $buffered clock drivers buffered, setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps on the routes before"
  set grt_args {-congestion_iterations 50}
  if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
    set grt_args [list -congestion_iterations $grt_congestion_iterations -allow_congestion]
  }
  global_route {*}$grt_args -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  puts "global route repair: setup [format %.1f [sta::worst_slack -max]] ps, hold\
    [format %.1f [sta::worst_slack -min]] ps after the whole global route"
  report_check_types -max_slew -max_capacitance -violators
}

set violations [check_placement -verbose]
if {$violations > 0} {
  error "global route repair: $violations cells are not legal"
}
global_connect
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
