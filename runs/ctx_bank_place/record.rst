Partition: first synthesis and placement
========================================

The partition ``ctx_bank`` was taken from its RTL through synthesis, floorplan, scan swap, power grid,
global placement with chain stitching, and detailed placement by ``make bank`` at flow commit 4904c78, with the
partition RTL as it stood in the working tree then (its files carried edits not yet committed). Timing is
at the slow corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, 5% derates, 10% on the SRAMs'
typical-only views and 30 ps of setup uncertainty, in the constraints' modes ``func`` and ``shift``. Every figure
below comes from the reports of that run.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - all cells, macros included
     - 22,514
   * - standard cells
     - 22,506
   * - flops (all become scan flops)
     - 6,234
   * - clock gates
     - 9
   * - buffers and inverters
     - 4,844
   * - other logic
     - 11,419

The count is 2.3% above the plan's 22,000. The cell area is 3,698 um2 with every flop counted at its scan twin's
size, against the plan's 3,550 um2. The first synthesis of the partition, on an earlier state of its RTL, gave
22,381 cells with 6,211 flops.

Floorplan
---------

The core is sized from that area and the 5,969 um2 of macros at 52%, with the plan's aspect ratio. The floorplan
log gives::

   floorplan: core 126.684 x 146.880 um, die 127.764 x 147.960 um, planned utilization 52.0%
   macros: data pin channels 27.90 um, data macros 63.41 to 147.42 um high
   io: sector0      384 pins on  643 places,   0.000 to  28.941 um
   io: sector1      384 pins on  652 places,  28.941 to  57.882 um
   io: control_in    56 pins on  134 places,  57.882 to  63.852 um
   io: control_out  118 pins on  136 places,  63.853 to  69.882 um
   io: sector2      384 pins on  643 places,  69.882 to  98.823 um
   io: sector3      384 pins on  651 places,  98.823 to 127.764 um

All 1,711 pins fit on the south edge at every second track of M3 and M5, clear of the M5 strap pairs, with about
40% of the places left free in each slice, so no pin layer or edge had to be added.

Placement
---------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placed cells (without taps and macros)
     - 24,086, of which 3,301 buffers
   * - taps and end caps
     - 2,493
   * - utilization (cells, taps and macros over the core)
     - 53.2%
   * - Vt share of cells
     - LVT 45.9%, RVT 50.6%, SLVT 3.5%
   * - setup WNS and TNS, ``func``
     - +23.1 ps, 0 ps
   * - setup WNS and TNS, ``shift``
     - +6,765.5 ps, 0 ps
   * - hold WNS before clock tree and hold repair, both modes
     - -6.7 ps
   * - global routing overflow (M2 to M6)
     - 0, busiest layer M3 at 40.8% of its tracks
   * - scan chains
     - 1,558, 1,559, 1,558 and 1,559 flops; the outputs of chains 1 and 3 are inverted
   * - floorplan check
     - pass, and the bad case ``tests/cases/floorplan_faults`` fails on each of its five faults

The setup repair after global placement found 197 endpoints below zero at that point and resized 24 cells, 18 of
them by Vt. The worst setup paths in ``func`` start at a tag macro and end at a data macro's enables and address::

   239.8  239.8 v g_tag[3].u_tag.u_macro/rd_out[4] (fakeram7_64x28)
    40.9  280.7 v _27055_/Y (AO22x1_ASAP7_75t_R)
   ...                  22-bit tag compare, seven levels
    47.2  635.6 ^ _27076_/Y (AND4x1_ASAP7_75t_SL)
   ...                  hit and way choice
   101.8  790.8 ^ _27273_/Y (AO32x2_ASAP7_75t_R)
    87.5  878.3 ^ place3872/Y (BUFx10_ASAP7_75t_L)
    18.6  896.9 ^ g_data[0].u_data.u_macro/we_in (fakeram_256x128)
                  920.0 required, 23.1 slack (MET)

The tag read (240 ps with the SRAM derate), the tag compare and the way choice all lie in the one cycle ahead of the
data macros, and the enable and address then drive four macros up to 80 um apart. The path meets now, but the
macros' clock tree and the hold buffers at their inputs will take part of the 23 ps. In an earlier run on the
first state of the RTL the same cycle's worst path ran through the tag parity instead (five XOR levels ahead of the
way choice, +21.2 ps). The RTL change that gives this cycle margin is to decide the hit from the compare and valid
bits alone and to apply the parity result one stage later, where a hit or a victim in a way with bad parity takes
the parity-error outcome.

Pictures: ``placement.png`` (cells), ``congestion.png`` (global routing congestion).

Not checked in this run: clock tree, hold repair, routing, IR drop and the timing views against a routed layout.
