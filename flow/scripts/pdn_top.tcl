source $::env(FLOW_DIR)/ctx_cache/settings.tcl
read_db $::env(IN_DB)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps come in pairs, VDD beside VSS. Sign-off draws each partition's supply current at its centre, on
# its M6 supply pin there, so the drop there grows with the distance along that pin to the nearest M7 strap of its
# net: in the sign-off run of d9e82f9 it read 0.39% to 1.32% from 0.6 to 3.3 um away. The pitch is the one nearest
# to the planned pitch that divides the partitions' pitch into whole database units, and the offset puts a pair
# over the centre of every partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ctx_bank"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set centres [lsort -integer $centres]
if {[llength $centres] < 2} {
  error "pdn: [llength $centres] partitions placed"
}
set partition_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
for {set i 2} {$i < [llength $centres]} {incr i} {
  if {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]] != $partition_pitch} {
    error "pdn: the partitions are not evenly spaced ([join $centres {, }])"
  }
}
set planned [expr {round([dict get $strap_m7 pitch] * $dbu)}]
set m7_pitch_dbu 0
foreach count [lsort -integer -unique [list {*}[lmap step {-3 -2 -1 0 1 2 3} {expr {max(1, round(double($partition_pitch) / $planned) + $step)}}]]] {
  if {$partition_pitch % $count == 0} {
    set candidate [expr {$partition_pitch / $count}]
    if {$m7_pitch_dbu == 0 || abs($candidate - $planned) < abs($m7_pitch_dbu - $planned)} {
      set m7_pitch_dbu $candidate
    }
  }
}
if {$m7_pitch_dbu == 0} {
  error "pdn: no M7 pitch near [dict get $strap_m7 pitch] um divides the partitions' pitch of $partition_pitch units"
}
set width_dbu [expr {round([dict get $strap_m7 width] * $dbu)}]
set spacing_dbu [expr {round([dict get $strap_m7 spacing] * $dbu)}]
set core_x [[$block getCoreArea] xMin]
set pair_centre [expr {$width_dbu + $spacing_dbu / 2}]
set m7_offset_dbu [expr {([lindex $centres 0] - $core_x - $pair_centre) % $m7_pitch_dbu}]
set m7_pitch [expr {double($m7_pitch_dbu) / $dbu}]
set m7_offset [expr {double($m7_offset_dbu) / $dbu}]
puts "pdn: M7 pairs at a pitch of $m7_pitch um and an offset of $m7_offset um, centred on the partitions at [join [lmap c $centres {expr {double($c) / $dbu}}] {, }] um"

# core grid: rails and M5 and M6 straps in the strip, M7 straps over the whole die as the supply pins;
# the partitions obstruct M1 to M6, so only M7 crosses them
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[concat {*}[lmap {key value} $strap_m5 {list -$key $value}]]
add_pdn_stripe -grid core -layer M6 {*}[concat {*}[lmap {key value} $strap_m6 {list -$key $value}]]
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch $m7_pitch -offset $m7_offset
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
