Runs
====

One row for each run of the flow that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C), mode
``func``. Placed runs have placement parasitics and ideal clocks, and their hold figure is before clock-tree synthesis
and hold repair; the routed run has the sign-off run's extracted parasitics and propagated clocks, with hold at FF.
The DRC column of the routed run is the router's own count and sign-off's drc check.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - partition, first RTL
     - ``ctx_bank``
     - detailed placement
     - +21.2
     - 0
     - -11.3
     - 0
     - not run
     - 3,910
     - first placement of the partition, superseded by the next row
   * - partition, flow commit 4904c78
     - ``ctx_bank``
     - detailed placement
     - +23.1
     - 0
     - -6.7
     - 0
     - not run
     - 3,910
     - ``ctx_bank_place/record.rst``
   * - partition, bank RTL d44741a, repair in the detailed-placement session (b90172d)
     - ``ctx_bank``
     - detailed placement
     - +12.4
     - 0
     - not read
     - not read
     - not run
     - 4,007
     - the parity check moved off the data-macro address path; figures in the README
   * - top, ``VB_DEPTH`` 32
     - ``ctx_cache``
     - detailed placement
     - -141.0
     - -590.3
     - +12.6
     - not read
     - not run
     - not read
     - superseded; the worst paths were the raw ``rst_n`` gates of the AXI4 valid and ready outputs
   * - top, ``VB_DEPTH`` 16, with setup repair after placement
     - ``ctx_cache``
     - detailed placement
     - -42.3
     - -134.7
     - +12.7
     - not read
     - not run
     - 4,867
     - pictures in ``ctx_cache_place/``; worst paths are the raw ``rst_n`` gates of the AXI4 valid and ready outputs
   * - partition routed, flow b589ac3
     - ``ctx_bank``
     - GDS and sign-off
     - +14.4 (extracted, sign-off)
     - 0
     - -12.9 at FF (66 endpoints)
     - 0
     - 0 router violations; drc passes on 39 of 195 windows
     - 4,629
     - ``ctx_bank_route/record.rst``
   * - top clock tree, flow 5e56620
     - ``ctx_cache``
     - clock tree with repair; global route stopped in overflow iterations
     - -11.1 (estimated wires; -99.8 on the flow SDC's free scan enable)
     - -322.4
     - -188.1 at FF (``s_axil_wready``)
     - not read
     - not run
     - 85,748 design area
     - ``ctx_cache_cts/record.rst``
   * - partition rebuilt on the RTL of acf0f73, flow 471547e
     - ``ctx_bank``
     - GDS and sign-off
     - -4.5 (extracted, sign-off; 3 endpoints)
     - -11.6
     - -9.3 at FF (5 endpoints)
     - 0
     - 0 routing violations; drc passes on 39 of 195 windows
     - 4,690
     - ``ctx_bank_rebuild/record.rst``
   * - top on the frozen RTL of f4fe789, branch ``layout-f4fe789``
     - ``ctx_cache``
     - global route; detailed route started, not finished
     - -142.0 (global-route parasitics)
     - -5,300
     - -119.9 at FF
     - 0
     - not run
     - 85,279 design area
     - ``ctx_cache_route/record.rst``
   * - partition rebuilt with the ECO stage, flow afb54ef
     - ``ctx_bank``
     - GDS and sign-off
     - +2.4 (extracted, sign-off)
     - 0
     - +2.9 at FF
     - 0
     - 0 routing violations; drc passes on 39 of 195 windows
     - 4,690
     - ``ctx_bank_eco/record.rst``
   * - top on the RTL of acf0f73, flow ed7fb51
     - ``ctx_cache``
     - global route and repair with incremental routes; detailed route stopped in its third pass
     - +0.7 (global-route parasitics)
     - 0
     - +3.0 at FF
     - 0
     - 54,254 after the router's first pass, 34,832 after its second
     - 85,045 design area
     - ``ctx_cache_final/record.rst``
   * - partition with the routing ECO, flow 14a8e25
     - ``ctx_bank``
     - GDS and sign-off: SIGNOFF PASS
     - +2.4 (extracted, sign-off)
     - 0
     - +2.8 at FF
     - 0
     - 0 routing violations; drc passes on 39 of 195 windows
     - 4,691
     - ``ctx_bank_eco/record.rst``
   * - top on the RTL of cc249b5 (bus stages), flow d9e82f9
     - ``ctx_cache``
     - GDS and sign-off run, without the ECO stages
     - -157.5 (extracted, sign-off)
     - -24,300 (598 endpoints)
     - -47.2 at FF (848 endpoints)
     - 0
     - 0 routing violations after 52 minutes of detailed routing (18,711 after the first pass)
     - 84,920 design area
     - ``ctx_cache_bus/record.rst``
   * - ``make signoff`` from a clean checkout of 47af87c
     - both levels
     - GDS and sign-off runs of both levels; own checks by their own targets afterwards
     - partition +2.4, top -157.5 (extracted, sign-off)
     - top -24,300 (598 endpoints)
     - partition +2.8, top -47.2 at FF
     - 0
     - 0 routing violations at both levels; top: 20 width markers, as on d9e82f9
     - partition 4,691, top 5,455 cell area
     - ``make_signoff_47af87c/record.rst``
   * - top, flow cd0e6c5 (scan order, trunk every 60 um, hold per corner, grid pairs, design slew limit)
     - ``ctx_cache``
     - GDS and sign-off run, routing ECO and swap stages off
     - -97.2 (extracted, sign-off)
     - -4,196 (149 endpoints)
     - -31.3 at FF (57 endpoints)
     - 0
     - 0 routing violations after 64 minutes on 6 threads; drc passes on the windows drawn
     - 6,021 cell area
     - ``ctx_cache_tree/record.rst``
   * - ``make signoff`` from a clean checkout of 6c530e6
     - both levels
     - GDS, sign-off runs and own checks of both levels
     - partition +2.4, top -97.2 (extracted, sign-off)
     - top -4,196 (149 endpoints)
     - partition +2.8, top -31.3 at FF
     - 0
     - 0 routing violations at both levels; drc passes on the windows drawn
     - partition 4,691, top 6,021 cell area
     - ``make_signoff_6c530e6/record.rst``
   * - top, timing ECO of ab3a553 on the routed top of cd0e6c5 (``TOP_ECO_TIMING=1``)
     - ``ctx_cache``
     - sign-off run; routing ECO with 0 router violations
     - -175.2 (extracted, sign-off)
     - -7,531 (225 endpoints)
     - +0.4 at FF
     - 0
     - 0 router violations; 42 spacing markers on M6 in the routing check; drc and lvs pass on the new GDS
     - 6,110 cell area
     - ``ctx_cache_eco/record.rst``
   * - partition, clock tree built by script
     - ``ctx_bank``
     - sign-off run, SIGNOFF PASS
     - +5.8 (extracted, sign-off)
     - 0
     - +1.0 at FF
     - 0
     - 0 routing violations; drc passes on the windows drawn
     - 4,561
     - ``ctx_bank_tree/record.rst``
   * - top, scripted fishbone tree and bus repeaters (flow of de7a974, routing ECO of 5e16f01)
     - ``ctx_cache``
     - final layout and GDS; sign-off's timing groups only
     - -136.2 (sign-off)
     - -14,210
     - -6.2 at FF (sign-off)
     - 0
     - 0 router violations after the routing ECO; drc not run
     - 85,896 design area
     - ``ctx_cache_fishbone/record.rst``
   * - partition, tree of 53cea3f rebuilt in the main build
     - ``ctx_bank``
     - sign-off run, SIGNOFF PASS, recorded
     - +11.7 (extracted, sign-off)
     - 0
     - +4.2 at FF
     - 0
     - 0 routing violations; drc passes on the windows drawn
     - 4,536
     - ``ctx_bank_slew/record.rst``
   * - top, trunk at y 55 um and clock ECO (flow of f06ef3f, swap bound 60)
     - ``ctx_cache``
     - whole sign-off run, SIGNOFF OPEN (27 passed; slack and slew open), recorded
     - -75.9 (sign-off)
     - -1,097
     - met at FF; shift -27.1 at FF (sign-off)
     - 0
     - 0 router violations after both routing ECOs; drc passes
     - 6,411 cell area
     - ``ctx_cache_trunk55/record.rst``
   * - top, riser buffers, path upsizing and a second timing ECO round (flow of 4204d42)
     - ``ctx_cache``
     - whole sign-off run, SIGNOFF PASS (29 checks), recorded
     - +2.6 (sign-off)
     - 0
     - +5.5 at FF; shift +5.2 at FF (sign-off)
     - 0
     - 0 router violations after the three routing ECOs; drc passes
     - 6,688 cell area
     - ``ctx_cache_eco2/record.rst``
   * - top, the flat threshold-voltage stage on the layout of ``ctx_cache_eco2`` (flow of a36d0ef)
     - ``ctx_cache``
     - flat stage, final stage, GDS; whole sign-off run (29 checks passed, record failed on the moved setup
       figure), ``--only slack --record``; own checks pass, flat timing +11.8 ps at SS
     - +23.4 (sign-off)
     - 0
     - +5.5 at FF; shift +5.2 at FF (sign-off)
     - 0
     - routing unchanged (0 router violations); drc passes
     - 6,688 cell area
     - ``ctx_cache_flat/record.rst``
   * - revision B, the I/O ECO on the top of ``ctx_cache_eco2`` (flow of 172fa71)
     - ``ctx_cache`` revision B
     - pins moved, detailed route, timing ECO, routing ECO, GDS; whole sign-off run, SIGNOFF PASS (30 checks),
       recorded
     - +1.7 (sign-off)
     - 0
     - +9.5 at FF; shift +9.5 at FF (sign-off)
     - 0
     - 0 router violations after the routing ECO; drc passes
     - 6,740 cell area
     - ``ctx_cache_b/record.rst``
   * - release run: ``make -j2 NUM_CORES=12 BANK_CORES=6 signoff`` in a clean clone (resumed, brought forward to
       b340321)
     - ``ctx_bank``, ``ctx_cache``, ``ctx_cache`` revision B
     - every level of both revisions to GDS; sign-off at the release bars: SIGNOFF PASS, 29, 30 and 31 checks; own
       checks of both revisions pass
     - +11.7, +23.4, +16.8 (sign-off)
     - 0
     - +4.2, +5.5, +9.5 at FF (sign-off)
     - 0
     - 0 router violations; drc passes on every level
     - 4,536, 6,688, 6,740 cell area
     - ``release/record.rst``
   * - revision B with revision A's clock wires held through its detailed route (bea4f19), on the top of the
       release run
     - ``ctx_cache`` revision B
     - pins moved, held detailed route, timing ECO, routing ECO, GDS; whole sign-off run at the release bars,
       SIGNOFF PASS (31 checks), and one with ``--record`` (30 checks); clock arrivals within 2.6 ps of revision A's
     - +16.9 (sign-off)
     - 0
     - +9.9 at FF; shift +9.9 at FF (sign-off)
     - 0
     - 0 router violations after the route and the routing ECO; drc passes
     - 6,740 cell area
     - ``ctx_cache_b_hold/record.rst``
   * - revision A on the RTL of b97c97a, from an empty build folder (flow of 7c549a0), and revision B on it (flow
       of 4d57c4f)
     - ``ctx_bank``, ``ctx_cache``, ``ctx_cache`` revision B
     - every level of both revisions to GDS; sign-off at the release bars: partition SIGNOFF PASS (29 checks),
       revision A SIGNOFF PASS (30 checks), revision B SIGNOFF FAIL (slack, electrical, routing, drc, record);
       revision A's own checks pass but the flat clock-tree slew (85.3 ps); hand-off views of both revisions
     - *(estimate)* +11.7, +9.7, -2.3 (sign-off)
     - 0, 0, -2.3
     - *(estimate)* +4.2, +10.0, shift +8.7 at FF (sign-off)
     - 0
     - 0 router violations after each route and routing ECO; revision B: 20 routing and 4 DRC spacing markers
       at sign-off between held clock wires and new signal wires
     - 4,536, 6,731, 6,785 cell area
     - ``ctx_cache_held/record.rst``
   * - revision B on the same revision A, second build (flow of 4d51188: keep-outs beyond held clock wire ends,
       the checker's clean-up, port buffers between driver and pin, long port-path nets on the upper layers)
     - ``ctx_cache`` revision B
     - from the global route stage to GDS; sign-off at the release bars SIGNOFF PASS (31 checks), after a
       ``--only frozen,goals --record`` run for the change count; 349 cells added or moved; clock arrivals within
       2.664 ps of revision A's; hand-off views
     - *(estimate)* +7.5 (sign-off)
     - 0
     - *(estimate)* +8.8 at FF; shift +6.3 at FF (sign-off)
     - 0
     - 0 router violations; routing and drc pass
     - 6,784 cell area
     - ``ctx_cache_held/record.rst``
   * - revision A laid out again from its clock ECO (flow of 37525cb: clock nets with far pins over the guard
       split onto new buffers)
     - ``ctx_cache``
     - from the clock ECO to GDS; sign-off at the release bars SIGNOFF PASS (30 checks); every own check passes,
       flat clock-tree slew 59.2 ps at SS; revision B not built on it (build folder lost)
     - *(estimate)* +5.8 (sign-off)
     - 0
     - *(estimate)* +3.3 at FF; shift +1.8 at FF (sign-off)
     - 0
     - 0 router violations; drc passes on the 308 windows drawn
     - not read
     - ``ctx_cache_split/record.rst``
   * - both levels from an empty build folder (flow of 7c6e897)
     - ``ctx_bank``, ``ctx_cache``
     - partition to GDS and sign-off at the release bars, SIGNOFF PASS (28 checks, the same figures as before);
       top through its detailed route and clock ECO, stopped in its first routing ECO with DRT-1231, also with
       the two changes of b6f52e7 and f97906e
     - *(estimate)* +11.7 (partition, sign-off)
     - 0
     - *(estimate)* +4.2 at FF (partition, sign-off)
     - 0
     - top: 0 router violations after the detailed route; routing ECO stopped
     - 4,536 (partition)
     - ``ctx_cache_rebuild/record.rst``
   * - both levels from an empty build folder with the routing ECOs' retry of the detailed route (flow of 0b14f3b;
       the stages up to the top's clock ECO cells at b0e102a, unchanged since)
     - ``ctx_bank``, ``ctx_cache``
     - partition to GDS and sign-off at the release bars, SIGNOFF PASS (29 checks, the same figures as before); top
       to GDS, no routing ECO stopped; revision A's sign-off at the release bars SIGNOFF PASS (30 checks), its
       figures equal to those of ``ctx_cache_split/record.rst``; the run was stopped once and resumed by phases;
       revision B's detailed route on it read 2 shorts on M4 from its 14th to its 60th iteration and was stopped
     - *(estimate)* +5.8 (sign-off)
     - 0
     - *(estimate)* +3.3 at FF; shift +1.8 at FF (sign-off)
     - 0
     - 0 router violations at the end of each routing ECO; drc passes
     - not read
     - ``ctx_cache_retry/record.rst``
