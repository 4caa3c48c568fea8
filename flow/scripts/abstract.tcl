source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(IN_DB)

if {$::env(VIEW) == "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# one corner in this session, so that each view holds its own corner's delays
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
