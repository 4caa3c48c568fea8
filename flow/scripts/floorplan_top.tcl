source $::env(FLOW_DIR)/ctx_cache/settings.tcl
source $::env(FLOW_DIR)/scripts/lefs.tcl
source $::env(FLOW_DIR)/scripts/load.tcl
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die from the row of partitions: four partitions, three channels, two side margins, half as high as wide
set partition [$db findMaster ctx_bank]
set partition_width [$partition getWidth]
set partition_height [$partition getHeight]
set margin [expr {round($die_margin * $dbu)}]
set channel [expr {round($partition_channel * $dbu)}]
set die_width [expr {4 * $partition_width + 3 * $channel + 2 * $margin}]
set die_height [expr {round($die_width * $die_aspect)}]
set inset [expr {round($core_margin * $dbu)}]
set die_box [lmap value [list 0 0 $die_width $die_height] {expr {double($value) / $dbu}}]
set core_box [lmap value [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]] \
  {expr {double($value) / $dbu}}]
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cell_count
  }
}
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" [lindex $die_box 2] [lindex $die_box 3] \
  [expr {double($partition_width) / $dbu}] [expr {double($partition_height) / $dbu}]]
puts [format "floorplan: %d cells of the top, %.1f um2" $cell_count $cell_area]

source $::env(FLOW_DIR)/scripts/macros_top.tcl
source $::env(FLOW_DIR)/scripts/io_top.tcl

# rows are cut around the macros by the halo; rows shorter than a tap spacing allows, as in the
# channels and the margins beside the partitions, are removed
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

write_db $::env(OUT_DB)
