source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/rename_nets.tcl
if {[array exists final_macro_libs]} {
  array set macro_libs [array get final_macro_libs]
}
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
set ::ctx_one_corner 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set step $::env(STEP)
set label "eco timing: $corner $::env(MODE) $step"

proc ctx_summary {label when} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "$label $when: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}

proc ctx_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc ctx_slew_misses {limit} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] == "input" && [get_property $pin slew_max] > $limit} {
      incr count
    }
  }
  return $count
}

remove_fillers
set before [ctx_cells $block]
ctx_summary $label before

# The builder's clusters can stretch (bank_rst_n_q sat 61 um from its leaf buffer), so the far sinks of a leaf
# net over the slew limit move to a new buffer fed from the leaf buffer's input.
proc ctx_split_leaves {block limit reach} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set added 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [llength [$driver getITerms]] == 0 || ![string match *leaf* $name]} {
      puts "eco timing: $name is over the clock slew limit but is no leaf net; left as it is"
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
        incr sx $x
        incr sy $y
      }
    }
    if {[llength $far] == 0} {
      puts "eco timing: $name has no sink beyond [expr {$reach / 1000.0}] um; left as it is"
      continue
    }
    set input [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] "${name}_split"]
    set split [odb::dbNet_create $block "${name}_split_net"]
    $split setSigType CLOCK
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $split
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split
    }
    puts "eco timing: $name: [llength $far] sinks moved to ${name}_split"
    incr added
  }
  return $added
}

if {$step == "setup"} {
  # split leaves
  set split [ctx_split_leaves $block 60.0 [expr {round($cts_cluster_diameter * 1000)}]]
  puts "$label: $split leaf nets split"
  if {$split > 0} {
    global_connect
  }
  # 300 ps, since sign-off reads the fast corner's slew up to 3.5% above the slow one's
  puts "$label: [ctx_slew_misses 300.0] input pins over 300 ps of slew"
  repair_design -slew_margin 6 -cap_margin 10
  puts "$label: [ctx_slew_misses 300.0] input pins over 300 ps after repair"
  # Sizing only, because a new net has no parasitics until it is routed. The threshold-voltage moves crashed
  # (signal 11) once the delay cells were in.
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
} elseif {$step == "hold"} {
  unset_dont_use $hold_delay_cells
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 5
} else {
  error "$label: unknown step"
}
detailed_placement
ctx_summary $label after

set changed {}
# changed cells, tie cells and diodes included, since a moved cell's old wires break its nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] != $now} {
    lappend changed $name
  }
}
set removed 0
dict for {name place} $before {
  if {[$block findInst $name] == "NULL"} {
    incr removed
  }
}
if {$removed > 0} {
  error "$label: $removed cells were removed, which the routing ECO cannot follow"
}
set out [open $::env(CHANGED) a]
foreach name $changed {
  puts $out $name
}
close $out
puts "$label: [llength $changed] cells added, resized or moved"

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$label: $violations cells are not legal"
}
write_db $::env(OUT_DB)
