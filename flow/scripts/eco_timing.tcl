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
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so under the shift SDC's case
# on scan_en every gated register of the top had no clock in this session, and sign-off's shift hold miss on the
# top of f06ef3f (-27.1 ps at FF into u_request_port.head_fields_q[134]/SI, behind the request port's head gate)
# was never seen here. The enable is left free in the shift sessions, so that those registers are clocked and their
# scan inputs timed; sign-off holds it by the SDC.
if {$::env(MODE) == "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set step $::env(STEP)
set label "eco timing: $corner $::env(MODE) $step"

# removal apart from hold, since the hold repair leaves the synchronizers' clears to their clock arrival
proc ctx_summary {label when} {
  set worst [dict create hold "" removal ""]
  foreach path_end [find_timing_paths -path_delay min -slack_max 50 -group_path_count 100000 -endpoint_path_count 1] {
    set role [expr {[$path_end check_role] == "removal" ? "removal" : "hold"}]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict get $worst $role] == "" || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
  }
  set text "setup [format %.1f [sta::worst_slack -max]] ps"
  foreach role {hold removal} {
    set slack [dict get $worst $role]
    append text ", $role [expr {$slack == "" ? "over 50" : [format %.1f $slack]}] ps"
  }
  puts "$label $when: $text"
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

# Setup slack at SS in func of every endpoint under the limit, for the hold sessions; an endpoint that the file
# leaves out has at least the limit. A pin may end paths of several groups, so the reader keeps the worst.
set setup_view_limit 300.0
proc ctx_write_setup_view {label {padded {}}} {
  global corner setup_view_limit
  if {$corner != "SS" || $::env(MODE) != "func"} {
    error "$label: the setup view is written at SS in func only"
  }
  # an endpoint whose delay cell was taken out keeps, marked with "!", the slack that it had with the cell, so that no
  # later session pads it again
  foreach line [ctx_read_lines $::env(SETUP_VIEW)] {
    if {[string index $line 0] == "!"} {
      set gap [string last " " $line]
      set name [string range $line 2 [expr {$gap - 1}]]
      set slack [string range $line [expr {$gap + 1}] end]
      if {![dict exists $padded $name] || $slack < [dict get $padded $name]} {
        dict set padded $name $slack
      }
    }
  }
  set out [open $::env(SETUP_VIEW) w]
  puts $out "# setup slack in ps at SS in func, endpoints under $setup_view_limit ps"
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_view_limit -group_path_count 1000000 \
    -endpoint_path_count 1] {
    puts $out "[get_full_name [$path_end pin]] [format %.1f [expr {[$path_end slack] * 1e12}]]"
    incr count
  }
  dict for {name slack} $padded {
    puts $out "! $name [format %.1f $slack]"
  }
  close $out
  puts "$label: setup view of $count endpoints written"
}

proc ctx_read_setup_view {} {
  set view [dict create]
  set in [open $::env(SETUP_VIEW)]
  foreach line [split [read $in] "\n"] {
    if {$line == "" || [string index $line 0] == "#"} {
      continue
    }
    # split at the last blank, not read as a Tcl list, which would drop a name's backslashes
    set gap [string last " " $line]
    set name [string range $line [expr {[string index $line 0] == "!" ? 2 : 0}] [expr {$gap - 1}]]
    set slack [string range $line [expr {$gap + 1}] end]
    if {![dict exists $view $name] || $slack < [dict get $view $name]} {
      dict set view $name $slack
    }
  }
  close $in
  return $view
}

# a delay cell taken out again: its loads go back to its input net
proc ctx_remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# the buffer that drives an output port and nothing else, or ""
proc ctx_port_buffer {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"} {
    return ""
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm A] == "NULL"} {
    return ""
  }
  return $inst
}

proc ctx_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc ctx_read_lines {file} {
  set lines {}
  if {[file exists $file]} {
    set in [open $file]
    foreach line [split [read $in] "\n"] {
      if {$line != ""} {
        lappend lines $line
      }
    }
    close $in
  }
  return $lines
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

# the master that a data cell takes on a path under the margin: SLVT, and for a net longer than the reach, the
# largest size of its function that the kit has in the cell's own family of sizes (BUFx12f for a buffer)
set setup_upsize_margin 15.0
set upsize_reach 25.0
proc ctx_upsized_master {inst} {
  global upsize_reach
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9a-z]+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function size vt]} {
    return ""
  }
  # the span of the net that the cell drives
  set span 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set xs {}
      set ys {}
      foreach load [[$iterm getNet] getITerms] {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {max($span, ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0)}]
    }
  }
  set sizes [dict create BUF {x4f x6f x12f} OR2 {x4 x6} AND2 {x4 x6} OR3 {x2 x4} AND3 {x2 x4} AO21 {x2} OA21 {x2}]
  set new_size $size
  if {$span > $upsize_reach && [dict exists $sizes $function]} {
    set ladder [dict get $sizes $function]
    set pick [expr {$span > 2 * $upsize_reach ? [lindex $ladder end] : [lindex $ladder [expr {([llength $ladder] - 1) / 2}]]}]
    # never smaller than the cell is
    set order {x1 x2 x3 x4 x4f x5 x6 x6f x8 x10 x12 x12f x16f x24}
    if {[lsearch -exact $order $pick] > [lsearch -exact $order $size]} {
      set new_size $pick
    }
  }
  set name ${function}${new_size}_ASAP7_75t_SL
  if {$name == $master || [[ord::get_db] findMaster $name] == "NULL"} {
    return ""
  }
  return $name
}

proc ctx_data_cell {inst} {
  # no register, clock gate, latch, hold delay cell (which a faster flavour would undo) or tie cell
  if {$inst == "NULL" || [[$inst getMaster] isBlock] ||
      [regexp {DFF|SDF|ICG|DLL|DHL|HB[0-9]|TIE} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return 0
    }
  }
  return 1
}

set ctx_repeaters 0
proc ctx_path_upsize {block margin rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set cells [dict create]
    set ends 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
      incr ends
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_ports -quiet [get_full_name $pin]] != ""} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[ctx_data_cell $inst]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    # drivers of input pins over the slew bound; a pin whose driver can grow no more (the largest size, a
    # partition's output) gets a repeater half way along, from the second round on
    set slews 0
    set far_pins {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] == "input" && [get_property $pin slew_max] > 290.0} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net != "NULL" && [$net getFirstOutput] != "NULL" && [$net getSigType] != "CLOCK"} {
          set driver [$net getFirstOutput]
          set inst [$driver getInst]
          set slew [format %.1f [get_property $pin slew_max]]
          if {[ctx_data_cell $inst] && [ctx_upsized_master $inst] != ""} {
            dict set cells [$inst getName] $inst
            incr slews
          } elseif {[regexp {^SDFH(x[12])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
            # a scan register driving a long net: the next sizes up of its own flavour
            set master SDFHx3_ASAP7_75t_$vt
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts "eco timing: [get_full_name $pin] at $slew ps behind [$inst getName], now $master"
            incr slews
          } elseif {$slew > 295.0} {
            lappend far_pins [list $pin $driver $slew]
          } else {
            puts "eco timing: [get_full_name $pin] at $slew ps behind [$inst getName]\
              ([[$inst getMaster] getName]); left as it is"
          }
        }
      }
    }
    if {$round > 0} {
      global ctx_repeaters
      foreach entry $far_pins {
        lassign $entry pin driver slew
        lassign [$driver getAvgXY] found dx dy
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found lx ly
        set location [list [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}]]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $pin] -location $location \
          -buffer_name eco_slew_$ctx_repeaters]
        incr ctx_repeaters
        puts "eco timing: [get_full_name $pin] at $slew ps behind [[$driver getInst] getName], a repeater\
          [get_full_name $buffer] at $location um"
      }
    }
    set changed 0
    dict for {name inst} $cells {
      set master [ctx_upsized_master $inst]
      if {$master != ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr changed
      }
    }
    puts "eco timing: upsizing round $round: $ends endpoints under $margin ps, $slews pins over 290 ps,\
      [dict size $cells] cells, $changed changed; setup [format %.1f [sta::worst_slack -max]] ps"
    incr total $changed
    if {$changed == 0 && ($round > 0 || [llength $far_pins] == 0)} {
      break
    }
  }
  return $total
}

if {$step == "setup"} {
  # split leaves
  set split [ctx_split_leaves $block 60.0 [expr {round($cts_cluster_diameter * 1000)}]]
  puts "$label: $split leaf nets split"
  if {$split > 0} {
    global_connect
  }
  # The forwarded clock's port buffer: a BUFx2 of the slowest flavour drove reg_clk_out's 10 fF at 70.3 ps on the
  # flat check of f06ef3f, over the SDC's clock slew limit of 60 ps. It takes a BUFx6f in SLVT.
  if {[info exists forwarded_clock_port]} {
    set driver [[[$block findBTerm $forwarded_clock_port] getNet] getFirstOutput]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set slew [get_property [ctx_output_pin $inst] slew_max]
      if {$slew > 55.0 && [regexp {^BUFx[2-5]f?_} [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
        puts "$label: $forwarded_clock_port's driver [$inst getName] at [format %.1f $slew] ps, now BUFx6f_ASAP7_75t_SL"
      } else {
        puts "$label: $forwarded_clock_port's driver [$inst getName] at [format %.1f $slew] ps, left as it is"
      }
    }
  }
  # 300 ps, since sign-off reads the fast corner's slew up to 3.5% above the slow one's
  puts "$label: [ctx_slew_misses 300.0] input pins over 300 ps of slew"
  repair_design -slew_margin 6 -cap_margin 10
  puts "$label: [ctx_slew_misses 300.0] input pins over 300 ps after repair"
  # Sizing only, because a new net has no parasitics until it is routed. The threshold-voltage moves crashed
  # (signal 11) once the delay cells were in.
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
  # The resizer stops at its worst endpoint, and leaves the rest of the misses as they are: on the top of f06ef3f
  # the partitions' responses into the response merge kept BUFx2 and BUFx4 repeaters of the slower flavours
  # driving 20 to 31 fF of wire, 821 ps from the partition's pin to the register. Every data cell on a path under
  # the margin, and every driver of a pin over the slew bound, takes the SLVT flavour, and a buffer or a gate
  # that drives a long net takes a larger size of its own function.
  set upsized [ctx_path_upsize $block $setup_upsize_margin 3]
  puts "$label: $upsized cells took a faster flavour or a larger size"
  puts "$label: [ctx_slew_misses 300.0] input pins over 300 ps after the upsizing"
  report_checks -path_delay max -group_path_count 10 -format end
} elseif {$step == "hold"} {
  # The delay goes at the failing endpoint's own pin. The resizer's hold repair of ab3a553 put its cells on nets
  # ahead of their branches, where they delayed other endpoints: 123 ps on rst_n before every AXI4 valid and ready
  # output (-81.2 ps at SS), and 223 ps behind m_axi_awready.
  unset_dont_use $hold_delay_cells
  set view [ctx_read_setup_view]
  set setup_guard 5.0
  # A delay cell's setup cost at SS against its hold gain in this session: at FF it came to 2.1 to 3.0 times the
  # gain at nine endpoints in ten (up to 5.5 behind slow slews), at SS to about 1.3 times. The check session catches
  # the rest.
  set slow_ratio [expr {$corner == "SS" ? 1.3 : 3.0}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 2]} {
      dict set ends $name [list [$path_end pin] [$path_end check_role] $slack]
    }
  }
  puts "$label: [dict size $ends] endpoints under the hold margin of $hold_margin ps"

  set inserted {}
  set left [dict create]
  set count 0
  dict for {name end} $ends {
    lassign $end pin role slack
    set iterm [sta::sta_to_db_pin $pin]
    set load_pin $pin
    set measure_pin $pin
    if {$iterm == "NULL" && $role != "removal"} {
      # An output port: the delay goes at the input of the port's own buffer, which drives the port alone, so
      # that no other endpoint is delayed. In shift at FF the register block's read data missed hold by up to
      # 14.2 ps at s_axil_rdata on the top of 77a7881, once the setup session had made its paths faster.
      set port_buffer [ctx_port_buffer $block $name]
      if {$port_buffer != ""} {
        set iterm [$port_buffer findITerm A]
        set load_pin [get_pins [$port_buffer getName]/A]
        set measure_pin [ctx_output_pin $port_buffer]
      }
    }
    set room [expr {[dict exists $view $name] ? [dict get $view $name] : $setup_view_limit}]
    set need [expr {$hold_margin - $slack}]
    if {$role == "removal"} {
      set reason "removal"
    } elseif {$iterm == "NULL"} {
      set reason "port"
    } elseif {$room - $need * $slow_ratio < $setup_guard} {
      set reason "setup room"
    } else {
      set reason ""
    }
    if {$reason != ""} {
      puts "$label: $name left at [format %.1f $slack] ps ($reason, [format %.1f $room] ps of setup at SS)"
      dict incr left $reason
      continue
    }

    # the smallest delay cell that meets the margin, and up to two more in series where the largest falls short
    lassign [$iterm getAvgXY] found x y
    set after $slack
    set cells {}
    while {$after < $hold_margin && [llength $cells] < 3} {
      set buffer [insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins [list $load_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_${corner}_$::env(MODE)_$count]
      incr count
      set inst [sta::sta_to_db_inst $buffer]
      foreach master $hold_delay_cells {
        if {[[$inst getMaster] getName] != $master} {
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
        set after [get_property $measure_pin slack_min]
        if {$after >= $hold_margin} {
          break
        }
      }
      lappend cells $inst
    }
    set gain [expr {$after - $slack}]
    set masters {}
    foreach inst $cells {
      lappend masters [[$inst getMaster] getName]
    }
    if {$gain < 0.5 || $room - $gain * $slow_ratio < $setup_guard} {
      foreach inst [lreverse $cells] {
        ctx_remove_cell $inst
      }
      set reason [expr {$gain < 0.5 ? "no gain" : "setup room"}]
      puts "$label: $name left at [format %.1f $slack] ps ($reason, [format %.1f $gain] ps from [join $masters],\
        [format %.1f $room] ps of setup at SS)"
      dict incr left $reason
      continue
    }
    foreach inst $cells {
      lappend inserted "[$inst getName] $name"
    }
    puts "$label: $name from [format %.1f $slack] to [format %.1f $after] ps with [join $masters]"
    if {$after < 0} {
      dict incr left "short"
    }
    dict set view $name [expr {$room - $gain * $slow_ratio}]
  }
  set text "none"
  if {[dict size $left] > 0} {
    set text {}
    dict for {reason number} $left {
      lappend text "$number $reason"
    }
    set text [join $text ", "]
  }
  puts "$label: [llength $inserted] delay cells inserted; endpoints left: $text"

  set out [open $::env(HOLD_CELLS) a]
  foreach line $inserted {
    puts $out $line
  }
  close $out
} elseif {$step == "check"} {
  # Every path through each delay cell of the hold sessions is timed here, at SS in func in a session of its own,
  # so that the divided clock takes this corner's latency. A cell that leaves a path through it under the guard is
  # taken out again, the latest first, and its endpoint is left to the next stage.
  if {$corner != "SS" || $::env(MODE) != "func"} {
    error "$label: the check runs at SS in func"
  }
  set setup_guard 5.0
  set kept {}
  set removed_cells {}
  set padded [dict create]
  foreach line [lreverse [ctx_read_lines $::env(HOLD_CELLS)]] {
    set gap [string first " " $line]
    set cell_name [string range $line 0 [expr {$gap - 1}]]
    set name [string range $line [expr {$gap + 1}] end]
    set inst [$block findInst $cell_name]
    if {$inst == "NULL"} {
      error "$label: the delay cell $cell_name is not in the database"
    }
    set setup [get_property [ctx_output_pin $inst] slack_max]
    if {$setup < $setup_guard} {
      ctx_remove_cell $inst
      lappend removed_cells $cell_name
      if {![dict exists $padded $name] || $setup < [dict get $padded $name]} {
        dict set padded $name $setup
      }
      puts "$label: $cell_name removed, [format %.1f $setup] ps of setup through it; $name is left unrepaired"
    } else {
      lappend kept $line
    }
  }
  set out [open $::env(HOLD_CELLS) w]
  foreach line [lreverse $kept] {
    puts $out $line
  }
  close $out
  puts "$label: [llength $kept] delay cells kept, [llength $removed_cells] removed"
} else {
  error "$label: unknown step"
}
if {$step != "check"} {
  detailed_placement
}
ctx_summary $label after
if {$step == "setup"} {
  ctx_write_setup_view $label
} elseif {$step == "check"} {
  ctx_write_setup_view $label $padded
}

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
# only delay cells of this ECO may go, since the routing ECO cannot follow a cell of the routed layout that went
set removed 0
dict for {name place} $before {
  if {[$block findInst $name] == "NULL" && ($step != "check" || [lsearch -exact $removed_cells $name] < 0)} {
    incr removed
  }
}
if {$removed > 0} {
  error "$label: $removed cells were removed, which the routing ECO cannot follow"
}
set listed [dict create]
foreach name [concat [ctx_read_lines $::env(CHANGED)] $changed] {
  if {[$block findInst $name] != "NULL"} {
    dict set listed $name 1
  }
}
set out [open $::env(CHANGED) w]
foreach name [dict keys $listed] {
  puts $out $name
}
close $out
puts "$label: [llength $changed] cells added, resized or moved, [dict size $listed] listed for the routing ECO"

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$label: $violations cells are not legal"
}
write_db $::env(OUT_DB)
