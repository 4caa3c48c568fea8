Partition: rebuild on the RTL of acf0f73
========================================

The partition ``ctx_bank`` was rebuilt from synthesis to GDS by ``make bank`` (6 threads), because the bank's event
ports changed in commit 403dad3 (a lookup reports how many clean and dirty bad tag words it found). The flow is that
of commits 834f7fc to 471547e, which closed four misses of the first routing (``runs/ctx_bank_route/record.rst``).
The logs of its global and detailed routes were overwritten by two runs that were started by mistake and stopped at
once; the figures of those stages below were read from the logs while the stages ran.

Changes to the flow
-------------------

.. list-table::
   :header-rows: 1

   * - miss of the first routing
     - change
   * - scan outputs with no port buffer
     - each chain's last flop drives its port through a BUFx2 of its own, placed at the port
   * - clock-pin slew 68.8 ps at TT on 8 pins (limit 60 ps)
     - leaf clusters of 16 registers within 30 um in place of 20 within 40 um
   * - signal slew up to 327 ps against 320 ps
     - ``repair_design -slew_margin 10 -cap_margin 10`` at global route
   * - hold -12.9 ps at FF on 66 SRAM write-data pins
     - at global route, each SRAM input under 22 ps of hold slack with 40 ps of setup slack gets an HB1 delay cell
       beside the pin, and a cell that leaves its pin under 5 ps of setup slack is taken out

Two trials decided the hold change. A margin of 20 ps for the whole partition after the tree stopped at repair's
buffer limit (RSZ-0060 at 10,952 buffers), since most of the repaired endpoints are the partition's inputs and
the scan neighbours. Delay cells on every SRAM input under 22 ps, whatever its setup slack, left the data SRAMs'
write enables 82 ps short of setup at global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 23,098 cells
   * - placement
     - 9,941 um2, 53% of the core
   * - clock tree
     - 8,846 hold buffers to the 10 ps margin; 10,673 um2, 57%
   * - global route
     - 355 hold buffers to 3 ps; delay cells on 580 SRAM inputs (583 under 22 ps, 10 taken out again in each round);
       no overflow; setup -8.9 ps at ``g_tag[3]`` write data, hold -7.3 ps at FF on ``req_wdata[270]``
   * - detailed route
     - about 75 minutes on 6 threads; 3 violations left in the stubborn-tile passes, 0 in sign-off's routing check
   * - final stage (``FINAL_REPAIR=0``)
     - setup -4.5 ps, hold -14.0 ps on the platform's extraction

Sign-off
--------

``make signoff-ctx_bank`` (``signoff run signoff/ctx_bank.toml``, 6 jobs) at commit 471547e: SIGNOFF FAIL with 21
checks passed. The failures that are not stale rows of the pending list are these.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, func, SS
     - -4.5 ps, 3 of 13,225 endpoints (``u_input.grant[1]`` to ``g_tag[3].u_tag.u_macro/wd_in[1]``, behind a hold
       delay cell)
   * - hold, func and shift, FF
     - -9.3 ps, 5 endpoints (``u_lookup_stage.stage2_op[49]`` to ``g_data[1].u_data.u_macro/addr_in[1]``)
   * - mutants
     - 22 of 30 (at least 26), 16 of 20 in control logic
   * - record
     - the synthesized count of 23,098 against 23,670 recorded, renewed by ``--only size --record``

.. list-table::
   :header-rows: 1

   * - figure
     - first routing (b589ac3)
     - rebuild (471547e)
   * - setup slack, SS
     - +14.4 ps
     - -4.5 ps
   * - hold slack, FF
     - -12.9 ps (66 endpoints)
     - -9.3 ps (5 endpoints)
   * - signal slew, worst
     - 327.3 ps (7 pins over 320)
     - 305.4 ps at FF
   * - clock-pin slew, TT
     - 68.8 ps (8 pins over 60)
     - 54.7 ps
   * - port buffers
     - scan outputs without
     - pass
   * - gatesim
     - fails from seed 2 and all ones
     - 40 of 40 pass
   * - coverage, lines and branches
     - 91.0%, 88.5% (workload only)
     - 100%, 100%
   * - power at TT
     - 50.1 mW
     - 50.3 mW
   * - static IR drop
     - 1.52%
     - 1.52%
   * - routing, DRC, LVS
     - pass
     - pass (DRC on 39 of 195 windows)

The remaining timing misses need an ECO on the routed database, which the flow does not have in working form yet.
