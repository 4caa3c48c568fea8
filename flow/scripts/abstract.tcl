source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(IN_DB)

if {$::env(VIEW) == "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# one corner in this session, so that each view holds its own corner's delays
source $::env(FLOW_DIR)/scripts/load.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# the views are written from a database with its clock tree, so that each arc holds the partition's own
# clock insertion; with ideal clocks the early views gave the top 206 ps less clock-to-output at SS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[design_is_routed]} {
  # the routed layout's own parasitics, by the platform's extraction rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
