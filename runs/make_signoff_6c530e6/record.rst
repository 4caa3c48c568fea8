make signoff from a clean checkout of 6c530e6
=============================================

A fresh clone of the repository at 6c530e6, with an empty build folder and an empty HOME, ran ``make -j2 signoff
NUM_CORES=8 SIGNOFF_JOBS=8``. This is the flow of the top run of cd0e6c5 (``runs/ctx_cache_tree/record.rst``), with
the scan order, hold sessions, trunk, grid and slew limit of that run, the top's routing ECO off and the Makefile that
runs every sign-off and own check whatever the verdicts.

The partition's GDS was written after 86 minutes and the top's after 3 hours 32 minutes. The top's detailed route
(8 threads) took 47 minutes of run time and ended with an empty violation report. It was held with SIGSTOP for
26.5 minutes before its first pass, because a routing ECO of the working build was using the memory that both would
have needed (about 25 GB each, of 47 GB), so the run's wall time includes that wait. The top's verdict came after
4 hours 26 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is open
   * - ``ctx_bank``
     - SIGNOFF PASS, 27 checks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
     - nothing
   * - ``ctx_cache``
     - SIGNOFF OPEN, 26 checks passed
     - slack, clocks, electrical, each on the pending list

Every figure of both levels equals that of the working build's runs: the partition's of 14a8e25 (setup +2.4 ps at
SS, hold +2.8 ps at FF, IR drop 1.524%, 50.26 mW, clock-pin slew 54.6 ps), and the top's of cd0e6c5 (setup -97.2 ps
at SS on 149 endpoints, hold -31.3 ps at FF, shift removal -32.5 ps, slew 657.0 ps on 185 pins, clock-pin slew
92.5 ps, port skew 80.3 ps, IR drop 0.734% and 0.553%, DRC, LVS, equivalence and the RTL comparison passing). The
flow repeats from a clean checkout.

::

   SIGNOFF PASS ctx_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN ctx_cache (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock,
   frozen, antenna, rebuilt, faults

The project's flat checks and the SLVT count ran after both verdicts, as the Makefile now orders them, and gave the
figures of cd0e6c5 again (``own_checks.txt``). They are the checks of 6c530e6, before the corrections of the flat
clock-slew walk and of the insertion check's sinks (ecd27b6, 100a7a9).

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - flat timing
     - FAIL: func setup -102.7 ps at SS, met at TT and FF; func hold -31.3 ps at FF and -6.0 ps at TT; shift hold
       -27.5 ps at SS, -24.0 ps at TT, -20.3 ps at FF
   * - clock insertion and skew, flat
     - FAIL: core clock 906.8 ps and 581.6 ps of skew at SS, 697.9 ps at TT; register clock 449.0 ps and 13.3 ps, met
   * - clock-tree slew, flat
     - FAIL: 140.4 ps at SS, 275 pins over 60 ps
   * - SLVT share
     - PASS: 2.85% (5,090 of 178,569 cells)
   * - four-state reset
     - PASS on the RTL and on the routed netlists
   * - scan shift
     - PASS: partition 4 chains of 1,565 flops, top 16 chains of 1,948 to 1,949 flops, 256 bits each
   * - bad cases
     - every own check failed on its bad case; both simulations failed on every bad case

The two simulations did not run inside ``make signoff``: the recipe of ``signoff-checks`` stopped at its first line,
the flat checks, which failed, because make ends a recipe at its first failing line whatever ``-k`` says. They were run
in the same clone by the recipe's second line (``make -k -f scripts/sim_checks.mk check-four-state check-scan-shift
show-sim-check-faults``), with the results above (``sim_checks.txt``). The recipe now runs both lines and fails at the
end if either failed.
