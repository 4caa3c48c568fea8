# parasitics of a routed layout, extracted with the platform's rules, for the ECO stage; the ECO stage reads them
# in a session of its own, since cell swaps on a layout extracted in the same session misled its timing
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/rename_nets.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)
