# clock tree: LVT buffers, as the first flavour gives the flops, clustered under a diameter that keeps leaf
# slew within the SDC's 60 ps on clock paths
set sram_masters {fakeram_256x128 fakeram7_64x28}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 30
# the top reads hold inside a partition 4 to 6 ps worse than the partition alone
set hold_margin 10

# at global route, hold is repaired again on the routes' parasitics to a small margin; the routed partition of
# b589ac3 read its SRAM write-data pins 19 ps worse than that estimate, so the SRAM inputs get a margin of their own
set grt_hold_margin 3
set macro_hold_margin 22

# global routing: a quarter of each layer's tracks kept back for the detailed router
set grt_adjustment 0.25

# decaps first, then fillers, all of the first flavour
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# each SRAM's own clock buffer, and the delay buffers that balance gated branches
set clock_port clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

# clock wires estimated on M5, the middle of the clock layers
set clock_wire_layer M5
