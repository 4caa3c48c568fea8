set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round(0.3 * $dbu)}]

# places on the south edge: every second track of each pin layer, merged west to east,
# clear of the M5 strap pairs and the via stacks that join them to the rails
set strap_pitch [expr {round([dict get $strap_m5 pitch] * $dbu)}]
set strap_start [expr {round(([dict get $strap_m5 offset] - 0.05) * $dbu)}]
set strap_end [expr {round(([dict get $strap_m5 offset] + 2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing] + 0.05) * $dbu)}]
set places {}
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set phase [expr {($x - [[$block getCoreArea] xMin]) % $strap_pitch}]
    if {$index % $pin_track_step == 0 && $x > [$die xMin] && $x < [$die xMax]
        && ($phase < $strap_start || $phase > $strap_end)} {
      lappend places [list $x $layer_name]
    }
    incr index
  }
}
set places [lsort -integer -index 0 $places]

# slices: sectors 0 and 1 west of the control slice, sectors 2 and 3 east of it
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set control_half [expr {round($control_slice_width * $dbu / 2)}]
set control_west [expr {$centre - $control_half}]
set control_east [expr {$centre + $control_half}]
set slice_edges [list [$die xMin] [expr {([$die xMin] + $control_west) / 2}] $control_west \
  $control_east [expr {($control_east + [$die xMax]) / 2}] [$die xMax]]

# each sector slice holds its bits of the line buses; the two 256-bit beat buses carry
# sectors 0 and 1 (fill) in the west pair's slices and 2 and 3 (eviction) in the east pair's
set sector_pins {{} {} {} {}}
for {set sector 0} {$sector < 4} {incr sector} {
  set pins {}
  for {set bit 0} {$bit < 128} {incr bit} {
    set line_bit [expr {128 * $sector + $bit}]
    lappend pins "req_wdata\[$line_bit\]" "rsp_data\[$line_bit\]"
    if {$sector < 2} {
      lappend pins "fill_data\[$line_bit\]"
    } else {
      lappend pins "evict_data\[[expr {$line_bit - 256}]\]"
    }
  }
  lset sector_pins $sector $pins
}

# control slice: inputs west of the clock, outputs east of it
set assigned [dict create clk 1]
foreach pins $sector_pins {
  foreach pin $pins {
    if {[$block findBTerm $pin] == "NULL"} {
      error "io: no port $pin"
    }
    dict set assigned $pin 1
  }
}
set control_inputs {}
set control_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $assigned $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] == "OUTPUT"} {
    lappend control_outputs $name
  } else {
    lappend control_inputs $name
  }
}
set control_inputs [lsort -dictionary $control_inputs]
set control_outputs [lsort -dictionary $control_outputs]

proc slice_places {places x_min x_max} {
  set result {}
  foreach place $places {
    set x [lindex $place 0]
    if {$x >= $x_min && $x < $x_max} {
      lappend result $place
    }
  }
  return $result
}

# clock on the M5 place nearest the centre
set clock_place {}
foreach place [slice_places $places $control_west $control_east] {
  if {[lindex $place 1] == "M5" && ($clock_place == {} || abs([lindex $place 0] - $centre) < abs([lindex $clock_place 0] - $centre))} {
    set clock_place $place
  }
}
set clock_x [lindex $clock_place 0]

set groups [list \
  [list sector0 [lindex $sector_pins 0] [lindex $slice_edges 0] [lindex $slice_edges 1]] \
  [list sector1 [lindex $sector_pins 1] [lindex $slice_edges 1] [lindex $slice_edges 2]] \
  [list control_in $control_inputs $control_west $clock_x] \
  [list control_out $control_outputs [expr {$clock_x + 1}] $control_east] \
  [list sector2 [lindex $sector_pins 2] [lindex $slice_edges 3] [lindex $slice_edges 4]] \
  [list sector3 [lindex $sector_pins 3] [lindex $slice_edges 4] [lindex $slice_edges 5]]]

# pins spread evenly over the places of their slice, in list order west to east
set placements [list [list clk $clock_place]]
foreach group $groups {
  lassign $group group_name pins x_min x_max
  set free [slice_places $places $x_min $x_max]
  set count [llength $pins]
  puts [format "io: %-11s %4d pins on %4d places, %7.3f to %7.3f um" $group_name $count [llength $free] \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
  if {$count > [llength $free]} {
    error "io: slice $group_name has [llength $free] places for $count pins"
  }
  set index 0
  foreach pin $pins {
    lappend placements [list $pin [lindex $free [expr {($index * [llength $free]) / $count}]]]
    incr index
  }
}

foreach placement $placements {
  lassign $placement pin place
  lassign $place x layer_name
  set width [[$tech findLayer $layer_name] getWidth]
  place_pin -pin_name $pin -layer $layer_name -placed_status \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin] + $pin_length / 2) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($pin_length) / $dbu}]]
}
puts "io: [llength $placements] pins placed"
