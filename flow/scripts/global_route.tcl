source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route_settings.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# the kit's delay cells serve hold repair, at fewer cells than buffer chains
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set report_dir $::env(REPORT_DIR)

source $::env(FLOW_DIR)/scripts/pins_off_corners.tcl
pin_access
# a level may let the global route end with a small overflow, for the detailed router to settle (its setting
# gives the reason and the figures)
set grt_args {-congestion_iterations 50}
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  set grt_args [list -congestion_iterations $grt_congestion_iterations -allow_congestion]
}
global_route {*}$grt_args -congestion_report_file $report_dir/congestion_global_route.rpt -verbose

# repair on global-route parasitics, then legalisation and a whole global route again, which here takes
# a minute where the incremental route of the many slightly moved cells took over twenty
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# slew is repaired with a margin, since extraction of the routed layout reads it up to 2% higher
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
# The resizer's threshold-voltage move stops with signal 11 on a database that holds the kit's delay cells, so a
# level that repairs hold with them leaves that move to the swap stage after routing.
set setup_repair_args {}
if {[info exists hold_delay_cells]} {
  set setup_repair_args -skip_vt_swap
}
repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$setup_repair_args
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 40

# The SRAMs' data inputs lose more hold slack from here to the routed layout than other endpoints, and a
# larger margin for the whole design takes more buffers than repair may add. Each SRAM input still under
# its own margin, with setup slack to spare, gets a delay cell next to the pin, in up to three rounds; a cell
# that leaves its pin under 5 ps of setup slack is taken out again.
if {[info exists macro_hold_margin]} {
  set delay_cell HB1xp67_ASAP7_75t_L
  set delay_index 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == "clk"} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slack_min] < $macro_hold_margin && [get_property $pin slack_max] > 40.0} {
          lappend pins $iterm
        }
      }
    }
    puts "global route: round $round, [llength $pins] SRAM inputs under $macro_hold_margin ps of hold slack"
    if {[llength $pins] == 0} {
      break
    }
    set inserted {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set name macro_hold_$delay_index
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell $delay_cell -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
        -location [list [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
      lappend inserted [list [[[[$iterm getNet] getFirstOutput] getInst] getName] $pin_name]
      incr delay_index
    }
    estimate_parasitics -global_routing
    set removed {}
    foreach entry $inserted {
      lassign $entry name pin_name
      if {[get_property [get_pins $pin_name] slack_max] < 5.0} {
        lappend removed $name
      }
    }
    if {[llength $removed] > 0} {
      remove_buffers {*}$removed
      estimate_parasitics -global_routing
    }
    puts "global route: round $round, [expr {[llength $inserted] - [llength $removed]}] delay cells kept, [llength $removed] taken out"
  }
}
detailed_placement
global_route {*}$grt_args -congestion_report_file $report_dir/congestion_after_repair.rpt -verbose

set violations [check_placement -verbose]
if {$violations > 0} {
  error "global route: $violations cells are not legal"
}
global_connect

estimate_parasitics -global_routing
report_design_area
report_clock_skew
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
write_db $::env(OUT_DB)
