source $::env(FLOW_DIR)/ctx_cache/settings.tcl
read_db $::env(IN_DB)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and M5 and M6 straps in the strip, M7 straps over the whole die as the supply pins;
# the partitions obstruct M1 to M6, so only M7 crosses them
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[concat {*}[lmap {key value} $strap_m5 {list -$key $value}]]
add_pdn_stripe -grid core -layer M6 {*}[concat {*}[lmap {key value} $strap_m6 {list -$key $value}]]
add_pdn_stripe -grid core -layer M7 {*}[concat {*}[lmap {key value} $strap_m7 {list -$key $value}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing, so the M6 to M7 vias get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# partitions: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ctx_bank -halo [lrepeat 4 $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# victim data macros: M4 supply pins to the M5 straps above them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT_DB)
