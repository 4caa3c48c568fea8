source $::env(FLOW_DIR)/ctx_bank/settings.tcl
read_db $::env(IN_DB)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, its M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[concat {*}[lmap {key value} $strap_m5 {list -$key $value}]]
add_pdn_stripe -grid core -layer M6 {*}[concat {*}[lmap {key value} $strap_m6 {list -$key $value}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grids join the SRAMs' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT_DB)
