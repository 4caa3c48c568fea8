# Hold repair after the tree with one corner loaded, in each mode. With the slow and fast corners in one session,
# a divided or forwarded clock takes the slow corner's latency up to its divider at the fast corner too, so the
# multi-corner repair of the tree stage saw the register clock's launches late: on the top of d9e82f9 sign-off
# read func hold at -47.2 ps at FF (the register clock's flops into the core's scan inputs) and shift hold at
# -107.1 ps (the AXI4-Lite inputs and reg_rst_n), which that repair had not seen. Here each corner is a session
# of its own, as in sign-off, and the shift mode's constraints are loaded after the functional ones.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use $hold_delay_cells
set_opt_config -disable_buffer_pruning true
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
# with one corner loaded the flow's constraints keep the hold of the AXI4-Lite ports
set ::ctx_one_corner 1

proc ctx_hold_summary {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "hold corner $::corner: $label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return $hold
}

set modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
foreach {mode sdc} $modes {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  ctx_hold_summary "$mode before"
  report_checks -path_delay min -group_path_count 3 -format end
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement
  estimate_parasitics -placement
  ctx_hold_summary "$mode after"
}
# the functional constraints again, for the report of this stage
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ctx_hold_summary "func at the end"

optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "hold corner: $violations cells are not legal"
}
global_connect
report_design_area
write_db $::env(OUT_DB)
