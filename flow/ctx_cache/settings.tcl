set design ctx_cache
set macro_masters {fakeram7_64x256 ctx_bank}
set macro_lefs(ctx_bank) build/ctx_bank/early/ctx_bank.lef
set macro_libs(ctx_bank) build/ctx_bank/early/ctx_bank_CORNER.lib

# floorplan: partitions in a row along the north edge, the strip below them, a 2:1 die
set die_aspect 0.5
set die_margin 4.0
set partition_channel 8.0
set core_margin 0.54
set macro_halo 2.0
# the channel between the victim macros keeps rows of at least the tap row width after the halos
set victim_channel 20.0
set victim_east_band 36.0

# pins
set side_pin_layers {M4 M6}
set edge_pin_layers {M3 M5}
set pin_track_step 2
set corner_pins_reach 60.0

# power grid: rails and M5 and M6 straps in the strip, M7 straps over the whole die as the supply pins
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.0}
set via_cut_pitch_m6_m7 {0.08 0.08}
# The strip's straps stop this far from the partitions. At the placement halo of 2 um they ended at the top edge of
# the strip's last row, whose VDD rail then had no via to them and dropped 34.3 mV (4.90%) across the die in the
# sign-off run of d9e82f9, against at most 0.6% on every other rail.
set partition_grid_halo 1.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_row_min_width 14.0

# scan
set scan_chains 16
set scan_excluded {*u_clock_reset.*}
set scan_stitch_script scan_stitch_top.tcl
set scan_column_width 10.8

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
# The strip's cells take about 7% of its free area. At a density of 0.60 they stood in a few tight groups under
# the buses, where the detailed router of acf0f73 met most of its M2 violations, so they are spread further.
set place_density 0.35
# the strip's buses crowd the rows just below the partitions, so cells there are spread by congestion
set place_routability 1
