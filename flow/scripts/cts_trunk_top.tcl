# The top's clock, as the architecture plans it: a buffered trunk along the strip's north edge, just below
# the partitions, with a tap under each partition's clock pin and a tap near the strip's centre from which
# the tree builder grows the leaf trees of the top's registers. The trunk is common to both levels, so that
# little of the clock path between them is apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $clock_port]
set port_net [$port getNet]

# buffers that placement repair put on the ideal clock nets, ahead of registers and clock gates, would stay
# in the tree and delay its branches; every buffer on the clock network is removed before the tree is built
proc ctx_clock_buffers {net} {
  set names {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend names [$inst getName]
      lappend names {*}[ctx_clock_buffers [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$load getMTerm] getName] == "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated != "NULL"} {
        lappend names {*}[ctx_clock_buffers $gated]
      }
    }
  }
  return $names
}
set clock_wire_buffers [ctx_clock_buffers $port_net]
if {[llength $clock_wire_buffers] > 0} {
  puts "cts: removing [llength $clock_wire_buffers] buffers that placement put on the clock network"
  remove_buffers {*}$clock_wire_buffers
}
set port_net [$port getNet]

# the partitions' clock pins, from west to east
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} {
    lappend partition_pins [$inst findITerm $partition_clock_pin]
  }
}
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $partition_pins]
set top_loads {}
foreach iterm [$port_net getITerms] {
  if {[lsearch -exact $partition_pins $iterm] < 0} {
    lappend top_loads $iterm
  }
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# the trunk: a root buffer at the clock port, a riser to the strip's north edge, then east
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_y [lindex [[lindex $partition_pins 0] getAvgXY] 2]
set trunk_y [expr {$pin_y - round($trunk_offset * $dbu)}]
set step [expr {round($trunk_step * $dbu)}]
set trunk_root [ctx_new_buffer clktrunk_root $trunk_buffer [expr {$port_x + 2 * $dbu}] [expr {[$port_box yMax] + 2 * $dbu}] \
  $port_net clktrunk_riser]
set trunk_nets {}
set trunk_xs {}
set net $trunk_root
set x [expr {$port_x + 2 * $dbu}]
set last_pin_x [lindex [[lindex $partition_pins end] getAvgXY] 1]
set index 0
while {$x < $last_pin_x} {
  set net [ctx_new_buffer clktrunk_$index $trunk_buffer $x $trunk_y $net clktrunk_$index]
  lappend trunk_nets $net
  lappend trunk_xs $x
  set x [expr {$x + $step}]
  incr index
}

proc ctx_trunk_segment {x} {
  global trunk_xs
  set segment 0
  for {set i 0} {$i < [llength $trunk_xs]} {incr i} {
    if {[lindex $trunk_xs $i] <= $x} {
      set segment $i
    }
  }
  return $segment
}

# repeaters of the trunk's size every trunk step on the wire from a net's driver to one far load
set repeat_index 0
proc ctx_repeat {iterm {prefix clkrepeat}} {
  global trunk_buffer trunk_step dbu repeat_index
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  set run_x [expr {abs($lx - $dx)}]
  set length [expr {$run_x + abs($ly - $dy)}]
  set step [expr {round($trunk_step * $dbu)}]
  set count [expr {($length - 1) / $step}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$i * $step}]
    if {$along <= $run_x} {
      set x [expr {$dx + ($lx > $dx ? $along : -$along)}]
      set y $dy
    } else {
      set x $lx
      set y [expr {$dy + ($ly > $dy ? 1 : -1) * ($along - $run_x)}]
    }
    set input [$iterm getNet]
    $iterm disconnect
    set output [ctx_new_buffer ${prefix}_$repeat_index $trunk_buffer $x $y $input ${prefix}_$repeat_index]
    $iterm connect $output
    lappend ::repeat_nets $output
    incr repeat_index
  }
  return $count
}

# the riser from the root to the trunk's first buffer
set repeat_nets {}
ctx_repeat [[$block findInst clktrunk_0] findITerm A] clktrunk_rise
set riser_nets $repeat_nets

# a tap under each partition's clock pin, on the trunk segment that passes it
set tap_inputs {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]
  set segment [ctx_trunk_segment $x]
  set tap [ctx_new_buffer clktap_$name $tap_buffer [expr {$x - 1 * $dbu}] [expr {$trunk_y + 1 * $dbu}] \
    [lindex $trunk_nets $segment] clktap_$name]
  $iterm connect $tap
  lappend tap_inputs [[$block findInst clktap_$name] findITerm A]
}

# the tap of the top's registers, on the trunk above the strip's centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set top_net [ctx_new_buffer clktap_top $tap_buffer $centre_x [expr {$trunk_y - 2 * $dbu}] \
  [lindex $trunk_nets [ctx_trunk_segment $centre_x]] clk_top]
set top_tap_input [[$block findInst clktap_top] findITerm A]
foreach iterm $top_loads {
  $iterm connect $top_net
}

# double spacing on the trunk, and three times the minimum width: the kit's deck forbids a width on M6 and M7 that
# is an even multiple of the minimum (M6.W.3, M7.W.3), which the double width of the plan is
set widths {}
set spacings {}
foreach layer {M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {3.0 * [$tech_layer getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings -width $widths
foreach net [concat [list $trunk_root] $riser_nets $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The clock gates leave the top's tap net while the builder works: on it they would be leaves, and their
# registers a whole gated tree later than the free ones. Each is then fed by a buffer of its own from a few
# levels above the nearest leaf, below the tap, so that its registers come out early and the delay buffers ahead of the
# gate bring them to the free registers.
set gate_clock_pins {}
foreach iterm [$top_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
    lappend gate_clock_pins $iterm
  }
}
foreach iterm $gate_clock_pins {
  $iterm disconnect
}

# The divider's register is the root of the register clock. As a leaf of the top's tree it would clock the
# register domain a whole tree later than the core's registers; it leaves the tap net while the trees are
# built and is then fed by a buffer of its own from the riser at the southwest corner, where it stands, and the
# balance step brings the register clock's registers to the core's.
set divider [[[[[$block findInst $register_clock_buffer] findITerm A] getNet] getFirstOutput] getInst]
for {set step 0} {$step < 4 && [$divider findITerm CLK] == "NULL"} {incr step} {
  foreach iterm [$divider getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getFirstOutput] != "NULL"} {
      set divider [[[$iterm getNet] getFirstOutput] getInst]
      break
    }
  }
}
set divider_clock [$divider findITerm CLK]
if {$divider_clock == "NULL"} {
  error "cts: the divider's register was not found behind $register_clock_buffer"
}
$divider_clock disconnect

# the builder grows a tree on the top's tap net, on every gated net below it and on the register clock
set ctx_tree_nets [list [$top_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated != "NULL"} {
      lappend ctx_tree_nets [$gated getName]
    }
  }
}
foreach pin [all_registers -clock $register_clock -clock_pins] {
  lappend ctx_tree_nets [get_full_name [get_nets -of_objects $pin]]
}
set ctx_tree_nets [lsort -unique $ctx_tree_nets]
puts "cts: trees on [llength $ctx_tree_nets] nets"
clock_tree_synthesis -clk_nets [join $ctx_tree_nets " "] -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -balance_levels -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

set gate_index 0
foreach iterm $gate_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [ctx_tree_nets $top_net] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[ctx_register_loads $net] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$best == ""} {
    error "cts: no leaf clock net for the gate [[$iterm getInst] getName]"
  }
  for {set level 0} {$level < $gate_levels_up} {incr level} {
    set upper [$best getFirstOutput]
    if {$upper == "NULL" || ![string match clkbuf* [[$upper getInst] getName]]} {
      break
    }
    set best [[[$upper getInst] findITerm A] getNet]
  }
  set net [ctx_new_buffer clkgate_$gate_index $sram_clock_buffer [expr {$x - 2 * $dbu}] $y $best clkgate_$gate_index]
  $iterm connect $net
  incr gate_index
}
puts "cts: $gate_index clock gates on buffers of their own"

# A gate behind a large register group comes out late from any leaf: its own tree adds levels that the free
# registers don't have, and a feeder far from its tree net loads that net with a long branch. Each feeder
# therefore moves to the upper tree net or trunk net from which its registers come out nearest to the free
# registers' mean, and not after it, and stands next to that net's driver, so that it drives the long wire
# alone. The wire's delay a micron is first taken at 0.5 ps and then measured for each gate, and the choice is
# made again, three times; the balance step's delay buffers take up what is left early.
proc ctx_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc ctx_gated_mean {net} {
  set total 0.0
  set count 0
  foreach tree_net [ctx_tree_nets $net] {
    foreach load [$tree_net getITerms] {
      if {[string match *DF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] == "CLK"} {
        set total [expr {$total + [get_property [ctx_pin $load] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [list $count [expr {$total / max(1, $count)}]]
}
proc ctx_feed_candidates {} {
  global trunk_nets top_net
  set candidates {}
  foreach net [concat $trunk_nets [ctx_tree_nets $top_net]] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match clkgate_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[ctx_register_loads $net] > 0} {
      continue
    }
    lassign [$inst getLocation] dx dy
    lappend candidates [list $net [get_property [ctx_pin $driver] arrival_max_rise] $dx $dy]
  }
  return $candidates
}
set feed_buffer [[ord::get_db] findMaster $trunk_buffer]
set feed_gates {}
for {set index 0} {$index < $gate_index} {incr index} {
  set feeder [$block findInst clkgate_$index]
  foreach iterm [[[$feeder findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set gate_clock $iterm
    }
  }
  lappend feed_gates [list $feeder $gate_clock]
  set wire_delay($index) 0.5
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set index 0} {$index < $gate_index} {incr index} {
  lassign [lindex $feed_gates $index] feeder gate_clock
  lassign [ctx_gated_mean [[[$gate_clock getInst] findITerm GCLK] getNet]] count gated_mean
  set depth($index) [expr {$gated_mean - [get_property [ctx_pin $gate_clock] arrival_max_rise]}]
}
for {set round 0} {$round < 3} {incr round} {
  lassign [ctx_gated_mean $top_net] free_count free_mean
  set candidates [ctx_feed_candidates]
  set moved 0
  for {set index 0} {$index < $gate_index} {incr index} {
    lassign [lindex $feed_gates $index] feeder gate_clock
    set gate [$gate_clock getInst]
    lassign [ctx_gated_mean [[$gate findITerm GCLK] getNet]] count gated_mean
    if {$count == 0} {
      continue
    }
    lassign [$gate_clock getAvgXY] found gx gy
    # the wire delay a micron measured on the present feed
    set feed_net [[$feeder findITerm A] getNet]
    set feed_driver [$feed_net getFirstOutput]
    lassign [[$feed_driver getInst] getLocation] fx fy
    set length [expr {(abs($fx - $gx) + abs($fy - $gy)) / double($dbu)}]
    if {$round > 0 && $length > 20.0} {
      set measured [expr {($gated_mean - [get_property [ctx_pin $feed_driver] arrival_max_rise] - 25.0 - $depth($index)) / $length}]
      set wire_delay($index) [expr {max(0.1, $measured)}]
    }
    if {$round > 0 && $gated_mean <= $free_mean + 5.0 && $gated_mean >= $free_mean - 60.0} {
      continue
    }
    set best ""
    set best_estimate -1e9
    set earliest ""
    set earliest_estimate 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival dx dy
      set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
      set estimate [expr {$arrival + 25.0 + $wire_delay($index) * $distance + $depth($index)}]
      if {$estimate <= $free_mean - 5.0 && $estimate > $best_estimate} {
        set best $candidate
        set best_estimate $estimate
      }
      if {$estimate < $earliest_estimate} {
        set earliest $candidate
        set earliest_estimate $estimate
      }
    }
    if {$best == ""} {
      set best $earliest
      set best_estimate $earliest_estimate
    }
    lassign $best net arrival dx dy
    if {$net == $feed_net} {
      continue
    }
    set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
    [$feeder findITerm A] disconnect
    [$feeder findITerm A] connect $net
    if {$distance > 30.0} {
      $feeder swapMaster $feed_buffer
      $feeder setLocation [expr {$dx + $dbu}] $dy
    } else {
      $feeder setLocation [expr {$gx - 2 * $dbu}] $gy
    }
    incr moved
    puts "cts: round $round, [$gate getName]: $count registers at [format %.1f $gated_mean] ps,\
      [format %.1f $depth($index)] ps below its gate, now fed from [$net getName] at [format %.1f $distance] um,\
      estimated at [format %.1f $best_estimate] ps against [format %.1f $free_mean] ps"
  }
  estimate_parasitics -placement
  puts "cts: round $round moved $moved feeders"
}
for {set index 0} {$index < $gate_index} {incr index} {
  lassign [lindex $feed_gates $index] feeder gate_clock
  lassign [ctx_gated_mean [[[$gate_clock getInst] findITerm GCLK] getNet]] count gated_mean
  puts "cts: [[$gate_clock getInst] getName]: $count registers at [format %.1f $gated_mean] ps, fed from\
    [[[$feeder findITerm A] getNet] getName]"
}

lassign [$divider_clock getAvgXY] found x y
set net [ctx_new_buffer clkdivider $sram_clock_buffer [expr {$x - 2 * $dbu}] $y $trunk_root clkdivider]
$divider_clock connect $net
puts "cts: divider [$divider getName] on its own buffer from the riser"

# long feeds from the trunk and the upper tree nets
set repeaters [ctx_repeat [[$block findInst clkdivider] findITerm A]]
for {set index 0} {$index < $gate_index} {incr index} {
  lassign [lindex $feed_gates $index] feeder gate_clock
  incr repeaters [ctx_repeat $gate_clock]
}
puts "cts: $repeat_index repeaters on the riser and on long feeds"

# The forwarded register clock leaves from a leaf of the register clock's tree, next to its port, so that it
# toggles with the register domain's registers; from the tree's root it led them by the whole tree, and the
# AXI4-Lite inputs, timed from it, missed hold by over 300 ps.
set forwarded [$block findBTerm $forwarded_clock_port]
set forwarded_net [$forwarded getNet]
set forwarded_driver [$forwarded_net getFirstOutput]
set port_box [$forwarded getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set best ""
set best_distance 1e12
foreach pin [all_registers -clock $register_clock -clock_pins] {
  set leaf [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$leaf == "NULL"} {
    continue
  }
  set driver [$leaf getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] bx by
  set distance [expr {abs($bx - $port_x) + abs($by - $port_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best [[[$driver getInst] findITerm A] getNet]
  }
}
if {$best == ""} {
  error "cts: no leaf of the register clock for $forwarded_clock_port"
}
if {$forwarded_driver != "NULL" && [string match BUF* [[[$forwarded_driver getInst] getMaster] getName]]} {
  set port_buffer_input [[$forwarded_driver getInst] findITerm A]
  $port_buffer_input disconnect
  set net [ctx_new_buffer clkforward $sram_clock_buffer [expr {$port_x + 2 * $dbu}] [expr {$port_y + 2 * $dbu}] \
    $best clkforward]
  $port_buffer_input connect $net
} else {
  $forwarded disconnect
  set net [ctx_new_buffer clkforward $sram_clock_buffer [expr {$port_x + 2 * $dbu}] [expr {$port_y + 2 * $dbu}] \
    $best clkforward]
  $forwarded connect $net
}
puts "cts: $forwarded_clock_port from a buffer of its own on [$best getName]"
