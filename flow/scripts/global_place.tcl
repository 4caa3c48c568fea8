source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# one tie cell for each constant load, placed next to it, so that no tie net crosses the die; this
# comes ahead of remove_buffers, which would join a shared tie straight to many ports
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set library [get_name [get_property [lindex [get_lib_cells [lindex [split $tie /] 0]] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie
}

remove_buffers
buffer_ports
global_placement -timing_driven {*}[expr {$place_routability ? {-routability_driven} : {}}] -density $place_density

# scan chains follow the placement
source $::env(FLOW_DIR)/scripts/$scan_stitch_script

estimate_parasitics -placement
global_connect

report_design_area
report_worst_slack -max
report_tns
write_db $::env(OUT_DB)
set cells_legal 0
source $::env(FLOW_DIR)/scripts/flow_checks.tcl
