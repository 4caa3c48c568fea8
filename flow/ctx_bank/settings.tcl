set design ctx_bank
set macro_masters {fakeram_256x128 fakeram7_64x28}

# floorplan
set core_utilization 0.52
set core_aspect [expr {146.0 / 126.0}]
set core_margin 0.54
set macro_halo 2.0
set tag_channel 10.0

# pins
set pin_layers {M3 M5}
set pin_track_step 2
set control_slice_width 12.0

# power grid: M1 and M2 rails, M5 and M6 straps as VDD and VSS pairs
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_chains 4
set scan_excluded {*u_sync* *divider*}
set scan_stitch_script scan_stitch_bank.tcl
set scan_band_height 5.4
set scan_out_buffer BUFx2_ASAP7_75t_L

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.60
set place_routability 0
