# ECO on the routed database: the last setup and hold misses are repaired by threshold-voltage swaps alone.
# A cell of the kit has the same footprint and pins in its L, R and SL flavours, so a swap leaves placement and
# routing as they are. Each hold miss takes slower flavours on its shortest path where every path through the
# cell keeps its setup margin; each setup miss takes faster flavours on its longest path where every path through
# the cell keeps its hold margin. Timing is read on the routed layout's own extracted parasitics (extract.tcl). The
# stage writes the swaps as a list, which the final stage applies ahead of writing its views.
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
set block [ord::get_db_block]

read_spef $::env(SPEF)

# margins in ps over the routed layout's extraction, which reads hold a few ps worse than sign-off's
set eco_setup_margin 2.0
set eco_hold_margin 3.0
if {[info exists eco_margins]} {
  lassign $eco_margins eco_setup_margin eco_hold_margin
}
set max_swaps_per_end 12

# Each trial times the whole design again (about 5 s at the top), so a run may bound the number of trials.
set eco_trials 0
if {[info exists ::env(ECO_MAX_TRIALS)] && $::env(ECO_MAX_TRIALS) ne ""} {
  set eco_max_trials $::env(ECO_MAX_TRIALS)
}
proc eco_trial {} {
  global eco_max_trials eco_trials
  if {[info exists eco_max_trials] && $eco_trials >= $eco_max_trials} {
    if {$eco_trials == $eco_max_trials} {
      puts "eco: the level's bound of $eco_max_trials trials is reached"
      incr eco_trials
    }
    return 0
  }
  incr eco_trials
  return 1
}
# slew is repaired to 3% under the Liberty's 320 ps, since sign-off's extraction reads it a little higher
set eco_slew_limit 310.0

proc eco_flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# the next flavour towards slower (hold) or faster (setup) cells
proc eco_next {master_name direction} {
  set parts [eco_flavour $master_name]
  if {$parts == {}} {
    return ""
  }
  lassign $parts base vt
  set order {SL L R}
  set index [lsearch -exact $order $vt]
  set index [expr {$direction == "slower" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[[ord::get_db] findMaster $name] == "NULL"} {
    return ""
  }
  return $name
}

proc eco_output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc eco_pins_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin $kind])}]
  }
  return $worst
}

# the data path's cells of a path, from its end back to its start: no port, macro, or cell on a clock net
proc eco_path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  # no path to the endpoint, as for the setup check of a clock gate's enable: nothing to swap
  if {[llength $path_end] != 1} {
    return $cells
  }
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] != ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst == "NULL" || [[$inst getMaster] isBlock] || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set clock_net 1
      }
    }
    if {!$clock_net && [eco_flavour [[$inst getMaster] getName]] != {}} {
      lappend cells $inst
    }
  }
  return $cells
}

# A macro's own clock buffer, which clocks nothing else: at a hold miss it may take a faster flavour, so that the
# macro captures earlier. Its other inputs' setup and the paths from its outputs are held by the design checks.
set clock_cells {}
proc eco_own_clock_buffer {end_pin} {
  global clock_cells
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
  if {$inst == "NULL" || ![[$inst getMaster] isBlock]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set buffer [$driver getInst]
    if {[string match BUF* [[$buffer getMaster] getName]] && [eco_flavour [[$buffer getMaster] getName]] != {}} {
      if {[lsearch -exact $clock_cells $buffer] < 0} {
        lappend clock_cells $buffer
      }
      return [list $buffer]
    }
  }
  return {}
}

set swaps {}

# the worst slew at the loads of a cell's output nets
proc eco_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {$pin != ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
  }
  return $worst
}

# Pins over the slew limit: the cell that drives each such net takes a faster flavour, which drives harder,
# where every path through it keeps its hold margin; up to two rounds, L to SL
proc eco_repair_slew {} {
  global eco_slew_limit eco_hold_margin swaps
  for {set round 0} {$round < 2} {incr round} {
    set_max_transition $eco_slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin == ""} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver [$net getFirstOutput]
        if {$driver != "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
          lappend drivers [$driver getInst]
        }
      }
    }
    puts "eco: slew round $round, [llength $drivers] cells drive pins over $eco_slew_limit ps"
    if {[llength $drivers] == 0} {
      return 0
    }
    set left 0
    foreach inst $drivers {
      set old [[$inst getMaster] getName]
      set new [eco_next $old faster]
      set before [eco_load_slew $inst]
      if {$new == ""} {
        puts "eco: slew [$inst getName] ($old) has no faster flavour: [format %.1f $before] ps"
        incr left
        continue
      }
      if {![eco_trial]} {
        incr left
        continue
      }
      set outputs [eco_output_pins $inst]
      set hold_before [eco_pins_slack $outputs slack_min]
      set design_before [sta::worst_slack -min]
      set tns_before [sta::total_negative_slack -min]
      eco_swap $inst $new
      set after [eco_load_slew $inst]
      if {$after < $before - 0.05 && [eco_pins_slack $outputs slack_min] >= min($eco_hold_margin, $hold_before)
          && [sta::worst_slack -min] >= min($eco_hold_margin, $design_before) - 0.01
          && [sta::total_negative_slack -min] >= $tns_before - 0.01} {
        lappend swaps [list [$inst getName] $old $new]
        puts "eco: slew [$inst getName] $old to $new: [format %.1f $before] to [format %.1f $after] ps"
      } else {
        eco_swap $inst $old
        puts "eco: slew [$inst getName] kept as $old: [format %.1f $before] ps"
        incr left
      }
    }
  }
  return $left
}
# the master is swapped in the database, which keeps the instance's pins and so the nets' extracted parasitics
# and all delays are found again, since incremental timing after a swap and its undoing did not return to the
# slack from before (seen on an OA31x2)
proc eco_swap {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  sta::delays_invalid
}

# kind: min (hold misses, slower cells, setup kept) or max (setup misses, faster cells, hold kept)
proc eco_repair {kind} {
  global eco_setup_margin eco_hold_margin max_swaps_per_end swaps clock_cells eco_slew_limit
  if {$kind == "min"} {
    set margin $eco_hold_margin
    set other slack_max
    set other_margin $eco_setup_margin
    set other_kind max
    set direction slower
  } else {
    set margin $eco_setup_margin
    set other slack_min
    set other_margin $eco_hold_margin
    set other_kind min
    set direction faster
  }
  # path objects do not outlive a change of the netlist, so only the endpoints' names are kept
  set end_names {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    lappend end_names [get_full_name [get_property $path_end endpoint]]
  }
  puts "eco: [llength $end_names] endpoints under the $kind margin of $margin ps"
  set unrepaired 0
  foreach end_name $end_names {
    # An endpoint is a register's or a macro's pin, or an output port. The bus index is escaped first, because
    # unescaped it is a pattern that can match other pins or several.
    set end_pin [get_pins -quiet [string map {[ \\[ ] \\]} $end_name]]
    if {$end_pin == ""} {
      set end_pin [get_pins -quiet $end_name]
    }
    if {$end_pin == ""} {
      set end_pin [get_ports -quiet $end_name]
    }
    if {[llength $end_pin] != 1} {
      error "eco: endpoint $end_name matches [llength $end_pin] pins or ports"
    }
    set slack_kind [expr {$kind == "min" ? "slack_min" : "slack_max"}]
    set start [get_property $end_pin $slack_kind]
    set count 0
    # the path is found again after each swap, since the worst path may change
    while {[get_property $end_pin $slack_kind] < $margin && $count < $max_swaps_per_end} {
      # An output port can end paths of several groups, such as a register's path and the max delay of a reset
      # gate, and find_timing_paths gives the worst of each group; the worst of them is repaired. At the top of
      # b97c97a the stage left m_axi_bready and four other host outputs unrepaired because it took only a single
      # path, so that sign-off read m_axi_bready at -5.8 ps on a register of the L flavour.
      set worst_end {}
      foreach path_end [find_timing_paths -path_delay $kind -to $end_pin -group_path_count 1] {
        if {$worst_end == {} || [get_property $path_end slack] < [get_property $worst_end slack]} {
          set worst_end $path_end
        }
      }
      set cells [eco_path_cells $worst_end]
      if {$kind == "min" && [get_ports -quiet $end_name] == ""} {
        lappend cells {*}[eco_own_clock_buffer $end_pin]
      }
      set done 0
      foreach inst $cells {
        set old [[$inst getMaster] getName]
        set new [eco_next $old [expr {[lsearch -exact $clock_cells $inst] >= 0 ? "faster" : $direction}]]
        if {$new == ""} {
          continue
        }
        if {![eco_trial]} {
          break
        }
        set outputs [eco_output_pins $inst]
        set other_before [eco_pins_slack $outputs $other]
        set design_before [sta::worst_slack -$other_kind]
        set tns_before [sta::total_negative_slack -$other_kind]
        set end_before [get_property $end_pin $slack_kind]
        set own_before [sta::worst_slack -$kind]
        set own_tns_before [sta::total_negative_slack -$kind]
        eco_swap $inst $new
        set other_after [eco_pins_slack $outputs $other]
        set keep [expr {[get_property $end_pin $slack_kind] > $end_before + 0.05
          && $other_after >= min($other_margin, $other_before)
          && [sta::worst_slack -$other_kind] >= min($other_margin, $design_before) - 0.01
          && [sta::total_negative_slack -$other_kind] >= $tns_before - 0.01}]
        # a slower cell must not take its loads over the slew limit
        if {$keep && $direction == "slower" && [eco_load_slew $inst] > $eco_slew_limit} {
          set keep 0
        }
        # a clock buffer also moves the launch of the macro's outputs: no other endpoint may lose by it
        if {$keep && [lsearch -exact $clock_cells $inst] >= 0} {
          set keep [expr {[sta::worst_slack -$kind] >= $own_before - 0.01
            && [sta::total_negative_slack -$kind] >= $own_tns_before - 0.01}]
        }
        if {$keep} {
          lappend swaps [list [$inst getName] $old $new]
          incr count
          set done 1
          break
        }
        eco_swap $inst $old
        if {abs([sta::worst_slack -$other_kind] - $design_before) > 0.01} {
          error "eco: timing did not return after undoing the swap of [$inst getName] to $new"
        }
      }
      if {!$done} {
        break
      }
    }
    set end_slack [get_property $end_pin $slack_kind]
    puts "eco: $kind $end_name from [format %.1f $start] to [format %.1f $end_slack] ps after $count swaps"
    if {$end_slack < 0} {
      incr unrepaired
    }
  }
  return $unrepaired
}

puts "eco: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
# slew and setup first, so that the hold swaps, the macros' clock buffers among them, are judged against them
if {[info exists eco_max_trials] && $eco_max_trials == 0} {
  puts "eco: no trials in this run, so no swaps"
} else {
  set left_slew [eco_repair_slew]
  set left_setup [eco_repair max]
  set left_hold [eco_repair min]
}
puts "eco: $eco_trials trials"
puts "eco: after [llength $swaps] swaps, setup [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps"
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_check_types -max_slew -max_capacitance

set out [open $::env(OUT) w]
puts $out "# threshold-voltage swaps of the ECO stage (flow/scripts/eco.tcl): instance, old master, new master"
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
puts "eco: [llength $swaps] swaps written to $::env(OUT)"
