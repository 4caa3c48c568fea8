source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
if {[array exists final_macro_libs]} {
  array set macro_libs [array get final_macro_libs]
}
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

source $::env(FLOW_DIR)/scripts/rename_nets.tcl
puts "final: $renamed nets renamed apart from instances"

# the ECO stage's threshold-voltage swaps: each instance must still have the master that the stage read
set swapped 0
if {[info exists ::env(ECO_SWAPS)]} {
  set in [open $::env(ECO_SWAPS)]
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] == "" || [string index $line 0] == "#"} {
      continue
    }
    # split on blanks, not read as a Tcl list, which would drop the backslashes of escaped names
    lassign [split [string trim $line] " "] name old new
    set inst [$block findInst $name]
    if {$inst == "NULL" || [[$inst getMaster] getName] != $old} {
      error "final: the ECO swap of $name from $old does not match the database"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr swapped
  }
  close $in
}
puts "final: $swapped threshold-voltage swaps of the ECO stage applied"

# every supply pin on its net, every net routed, then the hand-off views of the routed layout; they are written
# ahead of extraction, which drops the router's patches
proc write_views {} {
  global_connect
  if {![design_is_routed]} {
    error "final: some nets are not routed"
  }
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
  write_verilog [file rootname $::env(OUT_DB)].v
}
write_views

# timing of the routed layout on its own extracted parasitics
proc extracted_timing {} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUT_DB)].spef
  write_spef $spef
  read_spef $spef
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
lassign [extracted_timing] setup hold
puts "final: routed setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps, extracted"

# the last misses are repaired on the routed database: the repaired cells are legalised among fixed
# neighbours, the nets whose pins changed lose their wires, and the router joins them again
set repair [expr {![info exists ::env(FINAL_REPAIR)] || $::env(FINAL_REPAIR) != 0}]
if {$repair && ($setup < 0 || $hold < 0)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [dict exists $before [$inst getName]]
        && [dict get $before [$inst getName]] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] != "CORE"} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "final: $touched cells added or resized by the repair"
  global_route -end_incremental
  set flavour_fill_cells {}
  foreach vt {L R SL} {
    foreach cell $fill_cells {
      lappend flavour_fill_cells [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $flavour_fill_cells
  global_connect
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
  write_views
  lassign [extracted_timing] setup hold
  puts "final: after the repair, setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps"
}
