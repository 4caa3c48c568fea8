set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length [expr {round(0.3 * $dbu)}]
set reach [expr {round($corner_pins_reach * $dbu)}]

# places: every second track of each layer, clear of the strap pairs of that layer or of the layer above
proc edge_places {layers axis low high strap} {
  global block pin_track_step dbu core
  set pitch [expr {round([dict get $strap pitch] * $dbu)}]
  set start [expr {round(([dict get $strap offset] - 0.05) * $dbu)}]
  set end [expr {round(([dict get $strap offset] + 2 * [dict get $strap width] + [dict get $strap spacing] + 0.05) * $dbu)}]
  set origin [expr {$axis == "x" ? [$core xMin] : [$core yMin]}]
  set places {}
  foreach layer_name $layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set index 0
    foreach value [expr {$axis == "x" ? [$grid getGridX] : [$grid getGridY]}] {
      set phase [expr {($value - $origin) % $pitch}]
      if {$index % $pin_track_step == 0 && $value >= $low && $value <= $high && ($phase < $start || $phase > $end)} {
        lappend places [list $value $layer_name]
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $places]
}

proc spread {pins places group_name} {
  global dbu
  set count [llength $pins]
  puts [format "io: %-12s %4d pins on %4d places" $group_name $count [llength $places]]
  if {$count > [llength $places]} {
    error "io: $group_name has [llength $places] places for $count pins"
  }
  set result {}
  set index 0
  foreach pin $pins {
    lappend result [list $pin [lindex $places [expr {($index * [llength $places]) / $count}]]]
    incr index
  }
  return $result
}

proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# request and response on the west edge at strip height: data bits paired by index, the
# control ports between the two halves of the line
set strip_bottom [expr {[$die yMin] + $reach / 3}]
set strip_high [expr {$strip_top - round($macro_halo * $dbu)}]
set line_low {}
set line_high {}
for {set bit 0} {$bit < 512} {incr bit} {
  set pair [list "req_wdata\[$bit\]" "rsp_rdata\[$bit\]"]
  if {$bit < 256} {
    lappend line_low {*}$pair
  } else {
    lappend line_high {*}$pair
  }
}
set request_control {}
foreach name [concat [port_names req_*] [port_names rsp_*]] {
  if {![string match {req_wdata*} $name] && ![string match {rsp_rdata*} $name]} {
    lappend request_control $name
  }
}
set west [edge_places $side_pin_layers y $strip_bottom $strip_high $strap_m6]
set west_pins [spread [concat $line_low $request_control $line_high] $west request]

# AXI4 master on the east edge at strip height, channel by channel from the southeast corner
set axi_pins {}
foreach channel {aw w b ar r} {
  lappend axi_pins {*}[port_names "m_axi_${channel}*"]
}
set east [edge_places $side_pin_layers y $strip_bottom $strip_high $strap_m6]
set east_pins [spread $axi_pins $east host]

# clock, resets, forwarded clock and AXI4-Lite at the southwest corner, the clock nearest it;
# test pins further east in the west half of the south edge
set corner_pins [concat {clk rst_n reg_rst_n reg_clk_out} [port_names s_axil_*]]
set corner [edge_places $edge_pin_layers x [expr {[$die xMin] + round($die_margin * $dbu)}] \
  [expr {[$die xMin] + $reach}] $strap_m5]
set corner_placed [spread $corner_pins $corner corner]
set test_pins [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set test [edge_places $edge_pin_layers x [expr {[$die xMin] + $reach + round(10 * $dbu)}] \
  [expr {([$die xMin] + [$die xMax]) / 2}] $strap_m5]
set test_placed [spread $test_pins $test test]

set placed 0
foreach {edge placements} [list west $west_pins east $east_pins south $corner_placed south $test_placed] {
  foreach placement $placements {
    lassign $placement pin place
    lassign $place value layer_name
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    set depth [expr {double($pin_length) / $dbu}]
    switch $edge {
      west { set location [list [expr {double([$die xMin] + $pin_length / 2) / $dbu}] [expr {double($value) / $dbu}]]
             set size [list $depth $width] }
      east { set location [list [expr {double([$die xMax] - $pin_length / 2) / $dbu}] [expr {double($value) / $dbu}]]
             set size [list $depth $width] }
      south { set location [list [expr {double($value) / $dbu}] [expr {double([$die yMin] + $pin_length / 2) / $dbu}]]
              set size [list $width $depth] }
    }
    place_pin -pin_name $pin -layer $layer_name -placed_status -location $location -pin_size $size
    incr placed
  }
}

set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $ports} {
  error "io: $placed pins placed of $ports ports"
}
puts "io: $placed pins placed"
