# Revision B's timing ECO on its routed layout's extraction, at SS in the functional mode with revision B's budgets.
# The global route stage repairs the port paths on an estimate; on the first detailed route of revision B the host
# inputs read -61.5 ps where that estimate read +1.3 ps. This stage sizes the cells of the port paths that the routed
# layout leaves under the margin, in place, and lists those whose footprint changed for the routing ECO.
#
# Only data cells change: no register, clock gate, clock buffer, tie cell or macro is resized, no cell is added or
# removed, and the only cells moved are the loads of input port nets over the slew bound, so the frozen clock tree
# holds and the bound on added and moved cells is barely touched.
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

# Slew. The port nets are longer at revision B, and the global route's estimate read them short: the first sign-off
# run of revision B found 11 pins over its 320 ps at SS, 9 host outputs driven across about 148 um by BUFx2 port
# buffers (up to 379.9 ps at m_axi_arid[3]) and 2 hold delay cells that revision A had put on host input nets, now
# 158 um from their pins at the end of the SDC's BUFx2 input driver (351.8 ps). A pin over the bound whose driver
# is a data cell makes that cell faster as above, its size growing while the pin stays over. A pin of an input port's
# net, which has no cell to size, has its load moved half way towards the port's pin, which halves the wire that
# the input driver sees and leaves the path's delay about as it is, so that the hold margin of revision A stays.
set slew_bound 300.0
set moved_cells [dict create]
# The timer's property slew_max of an output port is not the slew that its slew check reads (on m_axi_arid[3],
# 319.3 ps against 379.9 ps in the path report and at sign-off), so the ports' slews come from the slew check's own
# report, with the bound as the ports' limit.
set output_ports [dict create]
foreach port [get_ports -filter "direction == output" *] {
  dict set output_ports [get_full_name $port] $port
}
set_max_transition $slew_bound [all_outputs]
proc rev_b_slew_misses {bound} {
  global output_ports
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] == "input" && [get_property $pin slew_max] > $bound} {
      lappend misses [list pin $pin [get_property $pin slew_max]]
    }
  }
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  foreach line [split $text "\n"] {
    if {[llength $line] >= 4 && [dict exists $output_ports [lindex $line 0]] && [string match *VIOLATED* $line]} {
      lappend misses [list port [dict get $output_ports [lindex $line 0]] [lindex $line 2]]
    }
  }
  return $misses
}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  set misses [rev_b_slew_misses $slew_bound]
  foreach miss $misses {
    lassign $miss kind pin slew
    set name [get_full_name $pin]
    if {$kind == "port"} {
      set net [[sta::sta_to_db_port $pin] getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net == "NULL" || [$net getSigType] == "CLOCK"} {
      puts "rev_b eco: $name at [format %.1f $slew] ps is on no data net; left as it is"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set master ""
      if {[rev_b_sizable $inst]} {
        set master [rev_b_faster $inst 1e9]
      }
      if {$master != ""} {
        puts "rev_b eco: $name at [format %.1f $slew] ps: [$inst getName] [[$inst getMaster] getName] -> $master"
        $inst swapMaster [$db findMaster $master]
        incr changed
      } else {
        puts "rev_b eco: $name at [format %.1f $slew] ps: [$inst getName] can grow no more"
      }
      continue
    }
    # an input port's net
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} {
      puts "rev_b eco: $name at [format %.1f $slew] ps on [$net getName], which has no single load; left as it is"
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[dict exists $moved_cells [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      puts "rev_b eco: $name at [format %.1f $slew] ps: [$inst getName] moves no further"
      continue
    }
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    lassign [$inst getLocation] x y
    set new_x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set new_y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
    dict set moved_cells [$inst getName] [list $inst $x $y]
    $inst setLocation $new_x $new_y
    puts [format "rev_b eco: %s at %.1f ps: %s moves half way to its pin, from (%.2f, %.2f) to (%.2f, %.2f) um" \
      $name $slew [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] \
      [expr {$new_y / 1000.0}]]
    incr changed
  }
  puts "rev_b eco: slew round $round: [llength $misses] pins over $slew_bound ps, $changed cells changed"
  if {$changed == 0} {
    break
  }
}
# a moved cell's new wires have no parasitics in this session, so its pins are read again after the route
puts "rev_b eco: [llength [rev_b_slew_misses $slew_bound]] pins over $slew_bound ps, not counting the nets of\
  [dict size $moved_cells] moved cells"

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

# A larger or moved cell is legalized with every other cell held where it is, so that no clock cell moves.
dict for {name entry} $moved_cells {
  dict set new_footprint $name [lindex $entry 0]
}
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
  dict for {name entry} $moved_cells {
    dict set locations $name [lrange $entry 1 2]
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
  puts "rev_b eco: [dict size $new_footprint] larger or moved cells legalized, $moved of them away from where\
    they stood"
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
puts "rev_b eco: $resized cells resized, [dict size $moved_cells] moved, [dict size $new_footprint] for the routing\
  ECO"
write_db $::env(OUT_DB)
