source $::env(FLOW_DIR)/ctx_bank/settings.tcl
source $::env(FLOW_DIR)/scripts/lefs.tcl
source $::env(FLOW_DIR)/scripts/load.tcl
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the synthesized netlist, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# core from the area at the target utilization
set site_width 54
set row_height 270
set core_area [expr {($cell_area + $macro_area) / $core_utilization * $dbu * $dbu}]
set width [expr {$site_width * int(ceil(sqrt($core_area / $core_aspect) / $site_width))}]
set height [expr {$row_height * int(ceil(($core_area / $width) / $row_height))}]
set margin [expr {round($core_margin * $dbu)}]
set core_box [lmap value [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] {expr {double($value) / $dbu}}]
set die_box [lmap value [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]] {expr {double($value) / $dbu}}]
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %d, cell area %.1f um2 (scan flops), macro area %.1f um2" $cell_count $cell_area $macro_area]
set core_um2 [expr {double($width) * $height / ($dbu * $dbu)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [lindex $die_box 2] [lindex $die_box 3] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

source $::env(FLOW_DIR)/scripts/macros_bank.tcl
source $::env(FLOW_DIR)/scripts/io_bank.tcl

# rows are cut around the macros by the halo, which is the keep-out for cells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUT_DB)
