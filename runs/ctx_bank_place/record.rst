Partition: synthesis and placement
==================================

The partition ``ctx_bank`` was taken from its RTL through synthesis, floorplan, scan swap, power grid, global
placement with chain stitching, repair and detailed placement by ``make bank``, at flow commit ff7e2e5 with the
partition RTL of commit f4fe789. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates,
10% on the SRAMs' typical-only views and 30 ps of setup uncertainty, in the constraints' modes ``func`` and
``shift``, first with placement parasitics and then with those of the global routes. Every figure below comes from
the reports of that run. Earlier runs on earlier states of the RTL are summed up at the end.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - all cells, macros included
     - 23,678
   * - standard cells
     - 23,670
   * - flops (all become scan flops)
     - 6,256
   * - clock gates
     - 9
   * - buffers and inverters
     - 5,447
   * - other logic
     - 11,958

The count is 7.6% above the plan's 22,000. The first synthesis of the partition gave 22,381 cells with 6,211 flops.

Floorplan
---------

The core is sized from the cell area (every flop counted at its scan twin's size) and the 5,969 um2 of macros at
52%, with the plan's aspect ratio, which gives a core of 127.2 x 147.4 um. All 1,711 pins fit on the south edge at
every second track of M3 and M5, clear of the M5 strap pairs. The floorplan log of the first run shows the margin
that every run has had::

   io: sector0      384 pins on  643 places,   0.000 to  28.941 um
   io: sector1      384 pins on  652 places,  28.941 to  57.882 um
   io: control_in    56 pins on  134 places,  57.882 to  63.852 um
   io: control_out  118 pins on  136 places,  63.853 to  69.882 um
   io: sector2      384 pins on  643 places,  69.882 to  98.823 um
   io: sector3      384 pins on  651 places,  98.823 to 127.764 um

About 40% of the places in each slice stay free, so no pin layer or edge had to be added.

Placement
---------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placed cells (without taps and macros)
     - 25,258, of which 3,342 buffers
   * - taps and end caps
     - 2,502
   * - utilization (cells, taps and macros over the core)
     - 53.3%
   * - Vt share of cells
     - LVT 44.5%, RVT 51.7%, SLVT 3.8%
   * - setup WNS and TNS, ``func``, placement parasitics
     - +29.7 ps, 0 ps
   * - setup WNS and TNS, ``func``, global-route parasitics
     - +4.0 ps, 0 ps
   * - setup WNS and TNS, ``shift``
     - +6,754.6 ps, 0 ps
   * - hold WNS before clock tree and hold repair, both modes
     - -5.9 ps
   * - global routing overflow (M2 to M6)
     - 0, 26.0% of the tracks used
   * - scan chains
     - four of 1,564 flops, outputs not inverted (an even count)
   * - floorplan check
     - pass, and the bad case ``tests/cases/floorplan_faults`` fails on each of its five faults

The worst setup paths in ``func`` end at the address and enables of the data macros::

    86.4   86.4 ^ u_tag_stage.stage3_op[45]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    62.2  148.7 v _21936_/Y (INVx1_ASAP7_75t_L)       fanout 9
   ...                  twelve levels of the stage-3 decision and its forwarding
    57.6  669.9 ^ _28971_/Y (AO21x1_ASAP7_75t_SL)     fanout 6
   ...
    81.7  862.7 ^ place3944/Y (BUFx6f_ASAP7_75t_L)
    27.7  890.3 ^ g_data[0].u_data.u_macro/addr_in[0] (fakeram_256x128)
                  920.0 required, 29.7 slack (MET)

The data address of the operation in stage 2 waits for a decision taken from the operation in stage 3, and the
address then drives all four data macros, up to 80 um apart. With the layers of the global routes the slack falls
to 4 ps, and the macros' clock tree and the hold buffers at their inputs are still to come. The RTL change that
gives this cycle margin is to register, one cycle earlier, the part of the stage-3 decision that the stage-2 address
needs, so that the address is chosen from flops.

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesized cells
     - WNS ``func``
     - worst path
   * - first state, before its first commit
     - 22,381
     - +21.2 ps
     - tag macro, five XOR levels of the tag parity, way choice, data macro address
   * - working tree after the parity was taken off the address path (d44741a)
     - 22,514
     - +12.4 ps
     - registered victim way, way decode and write enable of a data macro

Pictures of this run: ``placement.png`` (cells) and ``congestion.png`` (global-route congestion).

Not checked in these runs: clock tree, hold repair, routing, IR drop and the timing views against a routed layout.
