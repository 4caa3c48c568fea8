make signoff from a clean checkout of 47af87c
=============================================

A fresh clone of the repository at 47af87c, with an empty build folder, ran ``make -j2 signoff NUM_CORES=8
SIGNOFF_JOBS=8``. It rebuilt both levels from synthesis to GDS and ran the sign-off command on each. The run took
3 hours 9 minutes to the top's verdict: the partition's GDS after 61 minutes, its sign-off verdict after 74, the
top's GDS after 2 hours 29 minutes (its detailed route took 51 minutes 50 seconds on 8 threads and ended with 0
violations), and the top's verdict after 3 hours 9 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what failed
   * - ``ctx_bank``
     - SIGNOFF PASS, 27 checks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
     - nothing
   * - ``ctx_cache``
     - SIGNOFF FAIL, 20 checks passed
     - record (the figure ``timed_endpoints`` was not yet in ``runs/signoff.csv``); open on the pending list:
       equiv, rtl, macros, ir, drc, slack, clocks, electrical

The partition's figures equal those of its earlier sign-off run on the layout of 14a8e25: setup +2.4 ps at SS,
hold +2.8 ps at FF, IR drop 1.524%, 50.26 mW, clock-pin slew 54.6 ps. The top's equal those of the run on d9e82f9
to the last digit: setup -157.5 ps at SS (598 endpoints), hold -47.2 ps at FF and -107.1 ps in shift, slew
431.5 ps, clock-pin slew 101.2 ps, port skew 58.0 ps, IR drop 4.90% (VDD) and 1.32% (VSS), 20 width markers, the
LEF comparison and the 16 scan inputs of the partitions. The flow repeats exactly.

::

   SIGNOFF PASS ctx_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL ctx_cache (not signed off): 20 passed; failed: record; open: equiv, rtl, macros, ir, drc, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

What did not run, and why
-------------------------

The project's own checks waited on the top's sign-off target as an order-only prerequisite, so under ``make -k``
they were skipped once the top's verdict was FAIL. They were then run in the same clone by the same two commands
that the ``signoff-checks`` target gives (``make -k -f scripts/checks.mk own-checks show-check-faults`` and
``make -k -f scripts/sim_checks.mk check-four-state check-scan-shift show-sim-check-faults``), on the sign-off
folders that the run had left. The Makefile now builds both levels first, then runs each sign-off and the own
checks whatever the verdicts (d7324f0).

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - flat timing
     - FAIL: func setup -444.2 ps at SS, -270.6 ps at TT, -152.2 ps at FF; func hold -47.2 ps at FF; shift hold
       -92.7 ps at SS
   * - clock insertion and skew, flat
     - FAIL: core clock 966.6 ps and 663.8 ps of skew at SS; register clock 441.7 ps and 24.3 ps, met
   * - clock-tree slew, flat
     - FAIL: as on d9e82f9 (366.4 ps at SS)
   * - SLVT share
     - PASS: 2.89%
   * - four-state reset
     - PASS on the RTL and on the routed netlists
   * - scan shift
     - PASS: partition 4 chains of 1,565 flops, top 16 chains of 1,948 to 1,949 flops, 256 bits each
   * - bad cases
     - every own check failed on its bad case; both simulations failed on every bad case
