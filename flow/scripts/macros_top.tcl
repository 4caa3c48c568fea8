set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# partitions west to east along the north edge, at positions that keep their M3 and M5 pins
# and M6 supply pins on the top's tracks (0.144 um in x, 0.192 um in y)
set x_step 144
set y_step 192
set partition [$db findMaster ctx_bank]
set partition_y [expr {$y_step * (([$die yMax] - round($die_margin * $dbu) - [$partition getHeight]) / $y_step)}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {[$die xMin] + round($die_margin * $dbu) + $index * ([$partition getWidth] + round($partition_channel * $dbu))}]
  set x [expr {$x_step * (($x + $x_step / 2) / $x_step)}]
  set inst [$block findInst u_bank$index]
  if {$inst == "NULL"} {
    error "macros: no partition u_bank$index"
  }
  place_macro -macro_name u_bank$index -location [list [expr {double($x) / $dbu}] [expr {double($partition_y) / $dbu}]] \
    -orientation R0
}
set strip_top [expr {$partition_y - round($macro_halo * $dbu)}]
puts [format "macros: strip of %.2f um below the partitions" [expr {double($partition_y - [$core yMin]) / $dbu}]]

# victim data macros side by side on the south edge of the strip's east end, as a mirrored pair whose pin
# edges face a shared channel, beat 0 to the west; the strip above them stays open for the buses that come
# down from the east partition, and a band east of them holds the AXI4 port registers
set victim_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_64x256"} {
    lappend victim_macros [$inst getName]
  }
}
set victim_macros [lsort -dictionary $victim_macros]
if {[llength $victim_macros] != 2} {
  error "macros: expected 2 victim data macros, found [llength $victim_macros]"
}
set victim [$db findMaster fakeram7_64x256]
set track_step 48
set victim_y [expr {$track_step * (([$core yMin] + $track_step - 1) / $track_step)}]
set east_x [expr {[$core xMax] - round($victim_east_band * $dbu) - [$victim getWidth]}]
set west_x [expr {$east_x - round($victim_channel * $dbu) - [$victim getWidth]}]
foreach name $victim_macros x [list $west_x $east_x] orient {MY R0} {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($victim_y) / $dbu}]] \
    -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %-36s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    $inst setPlacementStatus FIRM
  }
}
