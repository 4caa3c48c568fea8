# Revision B's timing ECO on its routed layout's extraction, at SS in the functional mode with revision B's budgets.
# The global route stage repairs the port paths on an estimate; on the first detailed route of revision B the host
# inputs read -61.5 ps where that estimate read +1.3 ps. This stage sizes the cells of the port paths that the routed
# layout leaves under the margin, in place, and lists those whose footprint changed for the routing ECO.
#
# Only data cells of port paths change: no register, clock gate, clock buffer, hold delay cell, tie cell or macro,
# and no cell is added, removed or moved, so the frozen clock tree and the bound on added and moved cells hold.
source $::env(FLOW_DIR)/ctx_cache/settings.tcl
source $::env(FLOW_DIR)/ctx_cache/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/rename_nets.tcl
array set macro_libs [array get final_macro_libs]
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::ctx_one_corner 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/scripts/rev_b_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# in ps, the unit in which find_timing_paths reads -slack_max
set margin 15.0
set rounds 4
rev_b_port_report "routed, before the ECO"

# a data cell that this stage may size
proc rev_b_sizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isFixed]
      || [regexp {DFF|SDF|ICG|DLL|DHL|HB[0-9]|TIE} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The next master of a cell on a path under the margin: first the SLVT flavour at the same size, which keeps the
# footprint; then, for a cell whose output slew is over 40 ps, the next size of its function that the kit has.
set size_order {x1 x2 x3 x4 x4f x5 x6 x6f x8 x10 x12 x12f x16f x24}
proc rev_b_faster {inst output_slew} {
  global size_order db
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9a-z]+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function size vt]} {
    return ""
  }
  if {$vt != "SL"} {
    set name ${function}${size}_ASAP7_75t_SL
    if {[$db findMaster $name] != "NULL"} {
      return $name
    }
  }
  if {$output_slew <= 40.0} {
    return ""
  }
  set index [lsearch -exact $size_order $size]
  if {$index < 0} {
    return ""
  }
  foreach bigger [lrange $size_order [expr {$index + 1}] end] {
    set name ${function}${bigger}_ASAP7_75t_SL
    if {[$db findMaster $name] != "NULL"} {
      return $name
    }
  }
  return ""
}

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [$inst getMaster]
}

for {set round 0} {$round < $rounds} {incr round} {
  set cells [dict create]
  set ends 0
  foreach group [dict keys $rev_b_port_groups] {
    foreach path [rev_b_port_paths $group max $margin] {
      incr ends
      foreach pin [[$path path] pins] {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![rev_b_sizable $inst]} {
          continue
        }
        set slew 0.0
        if {[get_property $pin direction] == "output"} {
          set slew [get_property $pin slew_max]
        }
        if {[dict exists $cells [$inst getName]]} {
          set slew [expr {max($slew, [lindex [dict get $cells [$inst getName]] 1])}]
        }
        dict set cells [$inst getName] [list $inst $slew]
      }
    }
  }
  set swapped 0
  dict for {name entry} $cells {
    lassign $entry inst slew
    set master [rev_b_faster $inst $slew]
    if {$master != ""} {
      puts "rev_b eco: $name [[$inst getMaster] getName] -> $master"
      $inst swapMaster [$db findMaster $master]
      incr swapped
    }
  }
  puts "rev_b eco: round $round: $ends port endpoints under $margin ps, [dict size $cells] cells on their paths,\
    $swapped swapped"
  if {$swapped == 0} {
    break
  }
}

rev_b_port_report "routed, after the ECO"
report_checks -path_delay max -group_path_count 5 -format end

# Cells whose footprint changed go to the routing ECO; a change of flavour alone keeps every pin shape and needs
# no new wire.
set resized 0
set new_footprint [dict create]
dict for {name start} $start_masters {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "rev_b eco: $name was removed"
  }
  if {[$inst getMaster] != $start} {
    incr resized
    if {[regsub {_(L|R|SL)$} [$start getName] ""] != [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""]} {
      dict set new_footprint $name $inst
    }
  }
}
if {[llength [$block getInsts]] != [dict size $start_masters]} {
  error "rev_b eco: the number of instances changed"
}

# A larger cell is legalized with every other cell held where it is, so that no clock cell moves.
if {[dict size $new_footprint] > 0} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_footprint [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set locations [dict create]
  dict for {name inst} $new_footprint {
    dict set locations $name [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name inst} $new_footprint {
    if {[$inst getLocation] != [dict get $locations $name]} {
      incr moved
    }
  }
  puts "rev_b eco: [dict size $new_footprint] larger cells legalized, $moved of them moved"
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "rev_b eco: $violations cells are not legal"
  }
}
set out [open $::env(CHANGED) w]
foreach name [dict keys $new_footprint] {
  puts $out $name
}
close $out
puts "rev_b eco: $resized cells resized, [dict size $new_footprint] of them with a new footprint for the routing ECO"
write_db $::env(OUT_DB)
