set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# macros by master, in index order of their instance names
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros [$inst getName] }
    fakeram7_64x28 { lappend tag_macros [$inst getName] }
  }
}
set data_macros [lsort -dictionary $data_macros]
set tag_macros [lsort -dictionary $tag_macros]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4} {
  error "expected 4 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

# data macros flush with the north edge (their bottom on an M4 track), sector order west to east, as two pairs whose
# pin edges face a shared channel; the pairs stand back to back two halos apart
set data_master [$db findMaster fakeram_256x128]
set data_width [$data_master getWidth]
set data_height [$data_master getHeight]
set track_step 48
set data_y [expr {$track_step * (([$core yMax] - $data_height) / $track_step)}]
set pair_gap [expr {2 * $halo}]
set pin_channel [expr {([$core dx] - 4 * $data_width - $pair_gap) / 2}]
set data_x [list [$core xMin] \
  [expr {[$core xMin] + $data_width + $pin_channel}] \
  [expr {[$core xMin] + 2 * $data_width + $pin_channel + $pair_gap}] \
  [expr {[$core xMax] - $data_width}]]
set data_orient {MY R0 MY R0}
foreach name $data_macros x $data_x orient $data_orient {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($data_y) / $dbu}]] \
    -orientation $orient
}
puts [format "macros: data pin channels %.2f um, data macros %.2f to %.2f um high" \
  [expr {double($pin_channel) / $dbu}] [expr {double($data_y) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# tag macros in two rows just south of the data macros, pin edges facing the compare channel
# at the centre; positions step by 2.16 um to keep rows and M4 pin tracks aligned
set tag_master [$db findMaster fakeram7_64x28]
set tag_width [$tag_master getWidth]
set tag_height [$tag_master getHeight]
set step 2160
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set channel [expr {round($tag_channel * $dbu)}]
set west_x [expr {$centre - $channel / 2 - $tag_width}]
set east_x [expr {$centre + $channel / 2}]
set north_y [expr {$step * (($data_y - 2 * $halo - $tag_height) / $step)}]
set south_y [expr {$step * (($north_y - 2 * $halo - $tag_height) / $step)}]
set tag_places [list [list $west_x $north_y MY] [list $east_x $north_y R0] \
  [list $west_x $south_y MY] [list $east_x $south_y R0]]
foreach name $tag_macros place $tag_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
}

foreach name [concat $data_macros $tag_macros] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  $inst setPlacementStatus FIRM
}
