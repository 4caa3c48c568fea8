Top: scan order, clock trunk, hold per corner, grid and slew limits
===================================================================

This run takes the top again from its synthesis, on the flow of cd0e6c5 and the RTL of c7ad74f (one
comment changed after cc249b5), with ``make top NUM_CORES=6``. It answers the misses of the sign-off run on d9e82f9
(``runs/ctx_cache_bus/record.rst``). The partition is the signed-off one of ``runs/ctx_bank_eco/record.rst``; its
stages did not run again.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - miss on d9e82f9
     - cause found
     - change
   * - equivalence and RTL comparison of the partitions' 16 scan inputs
     - the stitching put the top's segment of each chain ahead of the bank chain, while the RTL ties each bank's
       ``scan_in`` to its port
     - the top's segment follows the bank chain, from its ``scan_out`` pin to the port's gate (c7ad74f)
   * - func hold -47.2 ps at FF, shift hold -107.1 ps and shift removal -77.0 ps
     - with SS and FF loaded in one session, the register clock took the slow latency up to its divider at FF,
       so the tree stage's repair saw the register clock's launches late; the flow never loaded the shift mode
     - hold repair in four sessions of one corner and one mode each (``hold_corner.tcl``)
   * - 20 DRC markers M6.W.3 and M7.W.3
     - the trunk's rule of double width is an even multiple of the minimum
     - three times the minimum width, double spacing
   * - the partition LEF comparison (12 obstructions)
     - ``odb::dbBox_destroy`` leaves a master's obstructions, so the top held both LEFs' boxes
     - the instances take the routed LEF's master and the placed LEF's master is removed
   * - IR drop 4.90% on VDD
     - the strip's straps ended 2 um from the partitions, at the top edge of the strip's last row, whose VDD rail
       had no via
     - the strip's straps end 1 um from the partitions
   * - IR drop 1.32% on VSS, 1.24% on VDD at the partitions
     - sign-off draws each partition's current at its centre; the nearest M7 strap lay up to 3.3 um away along the
       M6 pin
     - M7 pairs at 11.352 um with one pair over each partition's centre
   * - clock-tree slew up to 366 ps, trunk inputs at 177 to 205 ps
     - trunk buffers 150 um apart, and unrepeated feeds of up to 290 um to clock gates
     - trunk and riser buffers every 60 um, BUFx12 repeaters every 60 um on long feeds, SLVT trunk buffers
   * - clock-pin slew 101 ps at TT
     - a leaf net of 20 registers spanning 64 um
     - leaf clusters of 16 registers within 30 um
   * - flat setup -444.2 ps into bank 0
     - the fill bus reached banks 0 to 2 over a 565 um net at 2,062 ps of slew; the partitions' views carry no slew
       limit on their inputs, so neither the flow nor sign-off saw it (the two levels' parasitics were joined
       correctly)
     - a slew limit of 320 ps on the whole design in both top SDCs
   * - slew 431.5 ps on 335 pins
     - long wires to few loads, read under the limit at 10% of margin
     - global-route repair aims 25% under the limit

Stages
------

After the tree, on placement parasitics at SS, the partitions' clock pins came at 411.4 to 421.2 ps and the top's
registers at 642.9 ps, against 445.5 ps and 673.7 ps with LVT trunk buffers 60 um apart and 485 ps and 656 ps with
150 um. The tree stage added 85 repeaters. The hold sessions read:

::

   hold: SS: func before: setup -7.8 ps, hold 16.7 ps
   hold: SS: func after: setup -7.6 ps, hold 18.6 ps
   hold: SS: shift before: setup 3382.0 ps, hold -74.1 ps
   hold: SS: shift after: setup 3293.0 ps, hold 10.8 ps
   hold: FF: func before: setup 82.8 ps, hold -5.3 ps
   hold: FF: func after: setup 83.3 ps, hold 8.4 ps
   hold: FF: shift before: setup 3552.8 ps, hold 2.9 ps
   hold: FF: shift after: setup 3553.3 ps, hold 9.7 ps

The global route ended without overflow in 4 minutes 17 seconds. Its repair found 1,114 slew misses (1,364 buffers,
most of them on the partitions' inputs, which the design's slew limit now reaches) and took setup from -255.1 ps.
The global-route repair stage then stopped in the incremental router, in ``repair_timing`` after its slew repair
(``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (284, 138) usage=65535 limit=3300``), as its
second round had on d9e82f9. It now repairs on the loaded routes and routes the whole design again (46d68f6): setup
-188.8 ps loaded, -202.6 ps after repair on the old routes, and -73.0 ps after the whole global route, which ended
without overflow in 2 minutes 15 seconds with 1,569,516 um of wire; 84 pins were over 320 ps on its estimate.

The detailed route (6 threads) took 64 minutes and left an empty violation report and an empty antenna report. Its
log was overwritten when a second ``make`` started the stage by mistake at another thread count and was stopped
within a minute; the database and reports are those of the first run.

The routing ECO (``eco_repair_route.tcl``) found 290 input pins over 300 ps on the routed layout's extraction and
inserted 167 buffers in 177 nets; its detailed route ended with 0 violations after 42 minutes. Repair had taken the
kit's HB1xp67 delay cell as the repeater, so the final stage read setup at -598.0 ps (slew of 0.49 to 0.70 ns behind
those cells). That database was set aside, the delay cells are now barred in the stage, and the stage is off in
this run (``TOP_ECO_REPAIR=0``).

Sign-off
--------

The final stage read setup at -97.2 ps and hold at -63.1 ps on the flow's own extraction, with both corners in one
session. The sign-off run (``signoff run signoff/ctx_cache.toml --record``, on the dev build of this run) gave:

::

   SIGNOFF FAIL ctx_cache (not signed off): 20 passed; failed: equiv, rtl, macros, ir, drc, levels; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence, the RTL comparison, the macro check, IR drop and DRC now pass; each failed only because its pending row
had nothing left under it, and the rows are removed. The levels check failed because the partition's sign-off
report predates the comment change in ``ctx_cache.sv``, which the partition's bench reads; the partition's run is
made again on the same layout (SIGNOFF PASS, 28 checks), after which ``signoff run signoff/ctx_cache.toml --only
levels`` passes.

.. list-table::
   :header-rows: 1

   * - figure
     - d9e82f9
     - this run
   * - setup at SS (sign-off)
     - -157.5 ps, 598 endpoints
     - -97.2 ps, 149 endpoints; met at TT (+103.5 ps) and FF
   * - hold at FF, func
     - -47.2 ps, 848 endpoints
     - -31.3 ps, 57 endpoints
   * - hold and removal in shift
     - -107.1 ps and -77.0 ps
     - -8.2 ps and -32.5 ps
   * - slew over 320 ps at SS
     - 335 pins, worst 431.5 ps
     - 185 pins, worst 657.0 ps (partition inputs now counted)
   * - clock-pin slew at TT, port skew at SS
     - 101.2 ps, 58.0 ps
     - 92.5 ps, 80.3 ps (both at ``bank_rst_n_q``)
   * - IR drop VDD, VSS
     - 4.90%, 1.32%
     - 0.73%, 0.55%
   * - DRC
     - 20 width markers
     - clean on the windows drawn
   * - flat setup at SS, flat hold at FF
     - -444.2 ps, -47.2 ps
     - -102.7 ps, -31.3 ps
   * - flat core clock insertion and skew at SS
     - 966.6 ps, 663.8 ps
     - 906.8 ps, 581.6 ps
   * - flat clock-tree slew at SS
     - 366.4 ps (386 pins)
     - 140.4 ps (275 pins, 196 inside the partitions)

The own checks ran on this sign-off run: flat timing, clock insertion and skew and clock-tree slew fail as above;
the SLVT share is 2.85%; the four-state reset passes on the RTL and the routed netlists; the scan shift passes
through 16 top chains of 1,948 to 1,949 flops, each entering its bank chain from its port; every own check failed
on its bad case. Short excerpts are in ``signoff.txt``, ``own_checks.txt`` and ``sim_checks.txt``.

Not done in this run: the top's routing ECO with the delay cells barred, and the swap stage; the partition's SRAM
clock feeds, which read 140 ps flat; a shorter tree below the top's central tap, which would bring the core clock's
insertion delay down.
