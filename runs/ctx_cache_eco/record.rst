Top: timing ECO on the routed layout
====================================

This run starts from the routed top of cd0e6c5 in the working build (``runs/ctx_cache_tree/record.rst``), whose
sign-off missed setup (-97.2 ps at SS), hold (-31.3 ps at FF), shift removal (-32.5 ps), slew (185 pins), clock-pin
slew (92.5 ps) and port skew (80.3 ps). It runs the timing ECO (``flow/scripts/eco_timing.tcl``) and the routing ECO
(``flow/scripts/eco_repair_route.tcl``) of ab3a553 with ``TOP_ECO_TIMING=1``, then the final stage, and the sign-off
command with ``--record``.

Causes read from the sign-off reports of cd0e6c5
------------------------------------------------

- Setup: bank 3's response crosses the three bus stages behind BUFx2 cells from placement, each driving about 35 fF
  of wire at 240 ps of slew, and the OR gate behind each took 180 ps.
- Hold at FF: the register clock's flops into the scan inputs of core flops, 31 ps short.
- Shift removal: ``rst_n`` reached the core synchronizer at 0.652 ns, while its clock pin came 70 ps after the mean
  arrival from which the port's budget counts.
- Clock-pin slew and port skew: one leaf net of the top's tree spanned 90 um, and ``bank_rst_n_q`` sat 61 um from
  its leaf buffer.

Sessions
--------

::

   eco timing: SS func setup before: setup -97.2 ps, hold 3.0 ps
   eco timing: SS func setup: 6 leaf nets split
   eco timing: SS func setup: 290 input pins over 300 ps of slew
   [INFO RSZ-0038] Inserted 167 buffers in 177 nets.
   [INFO RSZ-0051] Resized 510 instances: 508 up, 2 up match, 0 down, 0 VT
   eco timing: SS func setup after: setup -22.5 ps, hold -3.0 ps
   eco timing: SS func hold after: setup -22.5 ps, hold 10.4 ps
   eco timing: SS shift hold before: setup 3420.1 ps, hold -50.4 ps
   eco timing: SS shift hold after: setup 3295.4 ps, hold 19.0 ps
   eco timing: FF func hold before: setup 89.3 ps, hold -31.3 ps
   [INFO RSZ-0032] Inserted 532 hold buffers.
   eco timing: FF func hold after: setup 89.3 ps, hold 10.0 ps

The sessions changed 1,294 cells. The routing ECO needed three runs:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - 1 (6 threads)
     - stopped after the first pass: ``m_axi_wstrb[25] 1 pin not visited``
     - legalization had moved the tie cell that drives the port, and the list of changed cells held only class
       CORE; every cell but the blocks is now listed
   * - 2 (4 threads)
     - 0 violations, then ``[ERROR EST-0005]`` in an estimate after the detailed route, so nothing was written; 727
       nets had no route
     - the incremental global router skipped the nets that earlier sessions had created; each is now made again
       after the router starts, the stage stops if a net of two pins or more has no route, and the database is
       written right after the detailed route
   * - 3 (10 threads)
     - 0 violations after 35 minutes, every net routed
     - 

The final stage then read setup at -160.4 ps and hold at -2.8 ps on the flow's own extraction. The ``make`` that ran
the final stage left the GDS of cd0e6c5 in place: the GDS rule depended on the DEF, which has no recipe of its own,
and make does not look at its date again after the final stage. The rule now depends on the database too.

Sign-off
--------

::

   SIGNOFF FAIL ctx_cache (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

The run was made with ``--record``, but its figures were not kept in ``runs/signoff.csv``, which holds those of the
layout that ``make`` builds. The check lines are in ``signoff.txt``, and those of the run on the new GDS in ``signoff_gds.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - cd0e6c5 (and the clean run of 6c530e6)
     - this run
   * - setup at SS
     - -97.2 ps, 149 endpoints
     - -175.2 ps, 225 endpoints; output setup -81.2 ps on 236 of 891 outputs; met at TT (+14.5 ps) and FF
   * - hold at FF, TT, SS (func and shift)
     - -31.3 ps, -6.0 ps, +3.0 ps; shift removal -32.5 ps
     - +0.4 ps, +6.3 ps, +12.7 ps; removal met
   * - slew over 320 ps at SS
     - 185 pins, worst 657.0 ps
     - 156 pins, worst 472.8 ps
   * - clock-pin slew at TT, port skew at SS
     - 92.5 ps (17 pins), 80.3 ps
     - 75.8 ps (8 pins), 57.4 ps (``u_request_port.skid_fields_q[284]``, early)
   * - routing check
     - passes
     - 42 spacing markers on M6 between the trunk's wide wires and nets that the ECO routed
   * - DRC and LVS
     - pass
     - failed on the GDS of cd0e6c5, which the run had not replaced; on the new GDS (``signoff run --only
       lvs,drc``) LVS passes, 7 of 7 items, and DRC passes, 3 of 3 items, on the windows drawn

The ECO met hold and removal at every corner and in both modes, but its hold sessions broke setup. The FF session put
an HB4xp67 behind input ports such as ``m_axi_awready`` (223 ps at SS), and the SS shift session put one at ``rst_n``
(123 ps), which every path from the reset to the AXI4 valid and ready outputs takes. Each session loads one corner and
one mode, so neither could see the slow corner's setup in the functional mode, and both ran with
``-allow_setup_violations``. The routing ECO's spacing markers show that the new routes did not keep the trunk's
spacing. The stage is therefore off by default (``TOP_ECO_TIMING=0``), and ``make`` builds the layout of the clean
run of 6c530e6, which is the best routed database.

Next: hold repair on the routed layout that keeps setup at SS (a setup guard from an SS session, or delay cells at
the endpoints rather than at the ports), and a routing ECO that keeps the trunk's spacing.

Own checks
----------

The own checks ran on this sign-off run with the corrected checks (``own_checks.txt``): flat setup -180.0 ps at SS,
met at TT and FF; flat hold -4.4 ps at FF in the functional mode (sign-off read +0.4 ps), met elsewhere and in shift;
core-clock insertion 702.5 ps at SS, 550.3 ps at TT and 464.6 ps at FF, with 147.1, 130.3 and 126.9 ps of skew;
register clock 449.1 ps and 13.3 ps; clock-tree slew 140.4 ps at SS with 235 pins over 60 ps; SLVT 2.84%. The
four-state reset and the scan shift (16 chains of 1,948 to 1,949 flops) pass on this run's netlists
(``sim_checks.txt``).

The clock-slew walk and the insertion check were corrected in ecd27b6 and 100a7a9. On the sign-off run
of cd0e6c5 (func, SS only), the corrected checks read 270 clock-tree pins over 60 ps (275 before; 920 ports no longer
listed), and core-clock insertion of 700.7 ps with 146.5 ps of skew over 31,089 sinks, the divider's register set
aside as a clock generator (906.8 ps and 581.6 ps before).

A probe of a third attempt on the core clock's insertion: the tree stage of the same placement with trunk buffers
every 120 um instead of 60 um (a scratch copy of the settings, not committed) put the top's registers at 599.2 ps and
the partitions' registers at 600.9 ps on placement parasitics at SS, against 642.9 ps and 651.1 ps, with the
partitions' pins at 363.6 to 371.0 ps. The trunk is on M6 and M7, where a 60 um segment's wire adds little to its
buffer's delay, so fewer stages are faster. Its hold sessions read as before (SS func setup -9.0 ps against -7.8 ps),
and its first whole global route ended without overflow at setup -263.9 ps and hold -52.9 ps before repair, against
-344.8 ps and -40.2 ps on the trunk of 60 um. The repair stage then loaded it at setup -107.4 ps and hold -0.3 ps,
against -188.8 ps on the trunk of 60 um. That stage had not ended when this record was written, and the probe was
not routed in detail.
