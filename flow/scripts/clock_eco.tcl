# Clock ECO on the routed top: the tree was balanced on placement parasitics, and the routed layout's extraction
# moves its groups apart (on the top of bb5bacb the partitions' pins spread over 100 ps once routed). Each group
# of sinks that hangs off the trunk is measured at SS in func on the extraction: a partition (its pin plus the
# partition's own insertion delay), a tap of the top's registers, a clock gate's registers and the register
# clock's registers. The target is the earliest mean that every group can reach by taking out the delay buffers
# that the tree stage put ahead of it; each group is brought to it by taking out some of those buffers or by
# adding more at its input pin. All groups are measured before any cell changes, since a net that a change
# touches loses its extracted parasitics. With STEP=report the stage only measures and writes its report.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/rename_nets.tcl
if {[array exists final_macro_libs]} {
  array set macro_libs [array get final_macro_libs]
}
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::ctx_one_corner 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_insertion [string trim [read [open $::env(BANK_INSERTION)]]]
set step $::env(STEP)

# A delay buffer of the tree's flavour (SLVT BUFx2) takes 14 to 17 ps at SS driving its neighbour or a tree buffer
# (541 of them on the extraction of bb5bacb: 17.0 ps on average); a group is padded to within half of that.
set eco_buffer_delay 16.0
set eco_max_buffers 16

proc ctx_tree_nets {net} {
  set nets [list $net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output != "NULL" && [$output getNet] != "NULL"} {
      lappend nets {*}[ctx_tree_nets [$output getNet]]
    }
  }
  return $nets
}

proc ctx_register_pins {net} {
  set pins {}
  foreach tree_net [ctx_tree_nets $net] {
    foreach load [$tree_net getITerms] {
      if {[string match *DF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] == "CLK"} {
        lappend pins [get_pins [[$load getInst] getName]/CLK]
      }
    }
  }
  return $pins
}

proc ctx_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ctx_stats {pins {offset 0.0}} {
  set values [lsort -real [lmap pin $pins {expr {[get_property $pin arrival_max_rise] + $offset}}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$total / max(1, [llength $values])}] [lindex $values end]]
}

# A buffer at the pin's end of each partition's riser: behind the 64 um riser alone, bank 2's root buffers read
# 68.9 ps of slew at SS on the top of f06ef3f, over the SDC's 60 ps, since the riser's resistance lay between the tap
# and the pin. The buffer drives a short stub into the pin; its delay (estimated below, at SS, with the riser then
# loaded by one buffer's input only) is charged to the partition's group before the target is set, and the report
# step measures it.
set eco_riser_delay 16.0
set riser_plan {}

# the groups: {name input_iterm count min mean max}
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} {
    set pin [$inst findITerm $partition_clock_pin]
    set tap [[[$pin getNet] getFirstOutput] getInst]
    set arrival [expr {[get_property [ctx_pin $pin] arrival_max_rise] + $bank_insertion}]
    if {[string match clkriser_* [$tap getName]]} {
      # the riser's buffer: the group's chain stands ahead of the tap that feeds it
      set tap [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    } elseif {$step == "pad"} {
      lappend riser_plan $inst
      set arrival [expr {$arrival + $eco_riser_delay}]
    }
    lappend groups [list partition_[$inst getName] [$tap findITerm A] 1 $arrival $arrival $arrival]
  }
}

# Clock-tree input pins, and the forwarded clock's port, over the guard at SS on the extraction: the buffer that
# drives each takes a larger SLVT size. The flat check of f06ef3f read 70.5 ps at reg_clk_out behind its BUFx2 port
# buffer and 60.5 to 60.9 ps at two middle buffers behind their tap. Measured here, before any change.
set clock_slew_guard 55.0
set upsize_map {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx12f BUFx8 BUFx12f
  BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
set slew_drivers [dict create]
proc ctx_note_driver {net pin_name slew} {
  global slew_drivers upsize_map
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt] ||
      ![dict exists $upsize_map $size]} {
    puts "clock eco: $pin_name at [format %.1f $slew] ps behind [$inst getName]      ([[$inst getMaster] getName]), which has no larger size; left as it is"
    return
  }
  if {![dict exists $slew_drivers [$inst getName]]} {
    dict set slew_drivers [$inst getName] [list $inst "[dict get $upsize_map $size]_ASAP7_75t_SL" $pin_name $slew]
  }
}
# A pin over the guard far from its driver is behind the net's wire more than behind its driver: on the top of
# b97c97a the head gate's tree read 87.1 ps at clkbuf_leaf_28 of its clock, 47.7 um from its driver, after that
# driver grew to BUFx16f (80.5 ps before), and the flat check read 85.3 ps there, 60 to 68.5 ps at five middle
# buffers 47 to 70 um from clktap_top_1 and 74 ps at two leaves of the skid gate's tree 69 to 75 um from theirs.
# Such a net is split: its loads beyond the split distance from the driver, in clusters no wider than the split
# diameter, each take a new buffer of the tap's flavour, placed on the line from the driver to the cluster's
# centroid, so that neither the driver's wire nor the new buffer's runs the whole way. Below a top tap, whose net
# keeps at most a few middle buffers, the buffer stands at the tap fraction of the way (six of its loads read 42
# to 48 ps there, on the top of b97c97a). Below any other driver, which keeps leaf buffers on every side, it stands
# at the leaf fraction, near the driver: at 0.6 of the way from the head gate's tree driver, 25 um, the routed
# wire to the new buffer ran 1975 ohm, 564 ohm of it shared with the branch to a leaf on the opposite side, and
# the buffer's input read 99.2 ps.
set clock_split_distance 40.0
set clock_split_diameter 50.0
set clock_split_tap_fraction 0.6
set clock_split_leaf_fraction 0.25
set split_nets [dict create]
set over_guard {}
proc ctx_distance {a b} {
  global dbu
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [expr {[get_property [ctx_pin $iterm] slew_max] * 1.0}]
    if {$slew > $clock_slew_guard} {
      lappend over_guard [format "over the guard: %s/%s at %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slew]
      set driver [$net getFirstOutput]
      if {$driver != "NULL" && [ctx_distance $driver $iterm] > $clock_split_distance} {
        dict lappend split_nets [$net getName] [list $iterm $slew]
      }
      ctx_note_driver $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slew
    }
  }
}
if {[info exists forwarded_clock_port]} {
  set port [get_ports $forwarded_clock_port]
  set slew [expr {[get_property $port slew_max] * 1.0}]
  if {$slew > $clock_slew_guard} {
    ctx_note_driver [[$block findBTerm $forwarded_clock_port] getNet] $forwarded_clock_port $slew
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clktap_top_* $name]} {
    lappend groups [list tap_$name [$inst findITerm A] {*}[ctx_stats [ctx_register_pins [[$inst findITerm Y] getNet]]]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set pins [ctx_register_pins $gated]
    if {$gated == "NULL" || [llength $pins] == 0 || [get_property [lindex $pins 0] clocks] == "" ||
        [lsearch -exact [get_full_name [get_property [lindex $pins 0] clocks]] core_clk] < 0} {
      continue
    }
    lappend groups [list gate_$name [$inst findITerm CLK] {*}[ctx_stats $pins]]
  }
}

# the register clock: its registers follow the divider's clock pin, and in shift the multiplexer's test input
set divider [[[[[$block findInst $register_clock_buffer] findITerm A] getNet] getFirstOutput] getInst]
for {set k 0} {$k < 4 && [$divider findITerm CLK] == "NULL"} {incr k} {
  foreach iterm [$divider getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getFirstOutput] != "NULL"} {
      set divider [[[$iterm getNet] getFirstOutput] getInst]
      break
    }
  }
}
set divider_clock [$divider findITerm CLK]
if {$divider_clock == "NULL"} {
  error "clock eco: the divider's register was not found behind $register_clock_buffer"
}
set multiplexer ""
foreach iterm [[[[$block findInst $register_clock_buffer] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set multiplexer [$iterm getInst]
  }
}
set test_input ""
foreach iterm [[$divider_clock getNet] getITerms] {
  if {$multiplexer != "" && [$iterm getInst] == $multiplexer} {
    set test_input $iterm
  }
}
set register_pins [all_registers -clock $register_clock -clock_pins]
lappend groups [list register_clock $divider_clock {*}[ctx_stats $register_pins]]

set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] != $partition_master} {
    lappend core_pins $pin
  }
}

# The delay buffers that the tree stage put ahead of a group's input pin, nearest the pin first: a group can come
# earlier by as much as they take, and later by more buffers.
proc ctx_chain_ahead {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![string match clkdelay_* [$inst getName]] && ![string match clkeco_* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# each group: its chain, the delay of the chain and the earliest mean that removing the chain gives
set target 0.0
foreach group $groups {
  lassign $group name input count low mean high
  set chain [ctx_chain_ahead $input]
  set chain_delay 0.0
  if {[llength $chain] > 0} {
    set chain_delay [expr {[get_property [ctx_pin $input] arrival_max_rise] -
      [get_property [ctx_pin [[lindex $chain end] findITerm A]] arrival_max_rise]}]
  }
  set chains($name) $chain
  set chain_delays($name) $chain_delay
  # the register clock follows the core clock's groups and sets no target
  if {$name != "register_clock"} {
    set target [expr {max($target, $mean - $chain_delay)}]
  }
}

set out [open $::env(REPORT) w]
puts $out "# clock groups at SS in func on the extraction [file tail $::env(SPEF)], arrivals in ps from the clock port"
puts $out "# a partition's arrival is its pin's plus its own insertion delay of $bank_insertion ps; chain: the delay"
puts $out "# buffers ahead of the group's input and the delay that they take; change: buffers added (+) or taken out (-)"
puts $out [format "%-58s %6s %8s %8s %8s %6s %8s %7s" group sinks min mean max chain delay change]
set plan {}
foreach group [lsort -index 0 $groups] {
  lassign $group name input count low mean high
  set chain $chains($name)
  set chain_delay $chain_delays($name)
  set change 0
  if {$mean > $target && [llength $chain] > 0} {
    set per [expr {$chain_delay / [llength $chain]}]
    set change [expr {-min([llength $chain], round(($mean - $target) / $per))}]
  } elseif {$mean < $target} {
    set change [expr {min($eco_max_buffers, round(($target - $mean) / $eco_buffer_delay))}]
  }
  if {$step == "report"} {
    set change 0
  }
  puts $out [format "%-58s %6d %8.1f %8.1f %8.1f %6d %8.1f %+7d" $name $count $low $mean $high [llength $chain] \
    $chain_delay $change]
  if {$change != 0} {
    lappend plan [list $name $input $change]
  }
}
lassign [ctx_stats $core_pins] count low mean high
puts $out [format "top registers of core_clk: %d, %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
puts $out [format "target of the groups' means %.1f ps (the latest group less the delay buffers ahead of it)" $target]

# the chains, with the same change ahead of the multiplexer's test input as ahead of the divider
set changed {}
set added 0
set removed 0
set index 0
proc ctx_add {iterm buffers} {
  global delay_buffer index changed added
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  for {set k 0} {$k < $buffers} {incr k} {
    set name clkeco_$index
    # the resizer may give the cell another name than the one asked for, so the list takes the name it gave
    set buffer [insert_buffer -buffer_cell $delay_buffer -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
      -location [list [expr {$x / 1000.0 - 1.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net]
    [$iterm getNet] setSigType CLOCK
    lappend changed [[sta::sta_to_db_inst $buffer] getName]
    incr index
    incr added
  }
}
proc ctx_remove {iterm buffers} {
  global changed removed
  set chain [ctx_chain_ahead $iterm]
  for {set k 0} {$k < $buffers && $k < [llength $chain]} {incr k} {
    set inst [lindex $chain $k]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $iterm connect $input
    incr removed
  }
  lappend changed [[$iterm getInst] getName]
}
foreach entry $plan {
  lassign $entry name input change
  set inputs [list $input]
  if {$name == "register_clock" && $test_input != ""} {
    lappend inputs $test_input
  }
  foreach iterm $inputs {
    if {$change > 0} {
      ctx_add $iterm $change
    } else {
      ctx_remove $iterm [expr {-$change}]
    }
  }
}
# the riser buffers, just under each partition's pin
set risers 0
foreach inst $riser_plan {
  set iterm [$inst findITerm $partition_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set name clkriser_[$inst getName]
  set y_buffer [expr {[[$inst getBBox] yMin] / double($dbu) - 3.0}]
  set buffer [insert_buffer -buffer_cell $tap_buffer -net [[$iterm getNet] getName] \
    -load_pins [list [$inst getName]/$partition_clock_pin] -location [list [expr {$x / double($dbu) - 1.0}] $y_buffer] \
    -buffer_name $name -net_name ${name}_net]
  [$iterm getNet] setSigType CLOCK
  set name [[sta::sta_to_db_inst $buffer] getName]
  lappend changed $name
  incr risers
  puts $out "riser buffer $name ($tap_buffer) under [$inst getName]/$partition_clock_pin, charged [format %.1f $eco_riser_delay] ps"
}
# the larger drivers of the pins over the slew guard
set upsized 0
dict for {name entry} $slew_drivers {
  lassign $entry inst master pin_name slew
  if {[$block findInst $name] == "NULL"} {
    continue
  }
  if {$step == "pad"} {
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend changed $name
    incr upsized
    puts $out "slew: $pin_name at [format %.1f $slew] ps, its driver $name from $old to $master"
  } else {
    puts $out "slew: $pin_name at [format %.1f $slew] ps, over the guard of $clock_slew_guard ps"
  }
}
# the split nets: the loads beyond the split distance, the farthest first, in clusters around it
set splits 0
dict for {net_name far} $split_nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set distance [ctx_distance $driver $iterm]
      if {$distance > $clock_split_distance} {
        lappend loads [list $iterm $distance]
      }
    }
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  while {[llength $loads] > 0} {
    set seed [lindex $loads 0 0]
    set cluster {}
    set rest {}
    foreach load $loads {
      if {[ctx_distance $seed [lindex $load 0]] <= $clock_split_diameter} {
        lappend cluster [lindex $load 0]
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set cx 0.0
    set cy 0.0
    set pin_names {}
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] found x y
      set cx [expr {$cx + $x / double([llength $cluster])}]
      set cy [expr {$cy + $y / double([llength $cluster])}]
      lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set fraction $clock_split_leaf_fraction
    if {[string match clktap_top_* [[$driver getInst] getName]]} {
      set fraction $clock_split_tap_fraction
    }
    set bx [expr {($dx + $fraction * ($cx - $dx)) / double($dbu)}]
    set by [expr {($dy + $fraction * ($cy - $dy)) / double($dbu)}]
    if {$step == "pad"} {
      set name clksplit_$splits
      set buffer [insert_buffer -buffer_cell $tap_buffer -net $net_name -load_pins $pin_names \
        -location [list $bx $by] -buffer_name $name -net_name ${name}_net]
      [[lindex $cluster 0] getNet] setSigType CLOCK
      lappend changed [[sta::sta_to_db_inst $buffer] getName] [[$driver getInst] getName]
    }
    incr splits
    set worst [lindex [lsort -real -decreasing -index 1 $far] 0]
    puts $out [format "%s: %s behind %s (worst %s at %.1f ps), %d loads beyond %.0f um to a %s at (%.1f, %.1f): %s" \
      [expr {$step == "pad" ? "split" : "far and over the guard, not split"}] $net_name [[$driver getInst] getName] \
      [[[lindex $worst 0] getInst] getName] [lindex $worst 1] \
      [llength $cluster] $clock_split_distance $tap_buffer $bx $by [join $pin_names " "]]
  }
}
foreach line $over_guard {
  puts $out $line
}
set changed [lsort -unique $changed]
puts $out "$added delay buffers added and $removed taken out in [llength $plan] groups; $risers riser buffers;\
  $upsized drivers upsized for slew; $splits split buffers"
close $out
puts "clock eco: $added delay buffers added and $removed taken out in [llength $plan] groups, target\
  [format %.1f $target] ps"

if {$step != "report"} {
  set file [open $::env(CHANGED) w]
  foreach name $changed {
    puts $file $name
  }
  close $file
  write_db $::env(OUT_DB)
}
