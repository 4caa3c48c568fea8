Partition: rebuild with the ECO stage
=====================================

The partition ``ctx_bank`` was rebuilt from synthesis to GDS on the RTL of acf0f73 by ``make`` with 6 threads, on a
new machine whose build folder began empty, and was then taken through the new ECO stage (commits fbc1cf7 and
afb54ef) and its whole sign-off run. Synthesis, placement, the clock tree and the global route gave the figures of
the rebuild before (``runs/ctx_bank_rebuild/record.rst``): 23,098 synthesized cells, 9,941 um2 placed (53%), 8,846
hold buffers after the tree (10,673 um2, 57%), delay cells on 573 SRAM inputs at global route, no overflow.
The detailed route took 33 minutes and ended with no violation.

ECO stage
---------

Timing of the routed layout on its own extraction, before and after the stage (``build/ctx_bank/logs/eco.log`` and
``final.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after 27 swaps
   * - setup, SS
     - -10.9 ps (``g_data[3]`` write enable)
     - +2.4 ps
   * - hold, SS and FF
     - -14.3 ps (``g_data[1]`` address)
     - +3.1 ps
   * - slew, SS
     - 328.8 ps on 17 pins of one net
     - 318.5 ps

Two drivers took the SL flavour for slew, two cells the faster flavours for setup, and 23 cells slower flavours
for hold, among them the launching flops of scan paths and of the address of ``g_data[1]``. Three faults of the
stage were found and mended on the way: cells were looked up by their STA names, which missed every instance with an
escaped name (the flops); incremental timing after a swap and its undoing did not return to the slack from before
(an ``OA31x2``), so all delays are now found again after each swap; and the SRAM clock buffers' nets, named as
their buffers, lost their parasitics when the SPEF was read back, until such nets were renamed before extraction.

Sign-off
--------

``make signoff-ctx_bank`` (``signoff run signoff/ctx_bank.toml``, 6 jobs) on the flow of afb54ef: SIGNOFF FAIL with
25 checks passed. Slack and mutants failed only on the open list's old rows, which nothing fails under any more,
and those rows were removed. The one miss is slew at FF.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +2.4 ps (``u_tag_stage.stage3_result[10]`` to ``g_data[2]`` write enable)
   * - hold, FF, func and shift
     - +2.9 ps (a scan path into ``u_write_data``)
   * - slew, SS and TT
     - 318.5 ps and 316.8 ps (limit 320 ps)
   * - slew, FF
     - 329.6 ps on 16 pins of the same net (open: its driver is a BUFx10 in the fastest flavour already)
   * - clock-pin slew, TT
     - 54.6 ps (limit 60 ps)
   * - port clock skew
     - 16.1 ps at SS (limit 50 ps)
   * - mutants
     - 28 of 30 (93.3%), 17 of 20 in control logic (85%)
   * - coverage
     - 100% of lines, 100% of branches
   * - gate-level simulation
     - 22 of 22, synthesized and routed netlists, from three random starts and all ones
   * - routing, drc, lvs
     - 0 violations; the kit deck on 39 of 195 windows; LVS passes
   * - static IR drop
     - 1.52%
   * - power at TT, test=workload
     - 50.26 mW

The slew miss at FF is on a net whose detailed route grew beyond the 10% slew margin of the global route; a buffer
on the routed net would mend it, which a swap-only ECO cannot add.

Routing ECO
-----------

For that miss the routing ECO stage (``flow/scripts/eco_route.tcl``, commit 14a8e25) was added ahead of the swaps.
On the routed partition it found two nets over its 300 ps limit, both select lines of about 105 loads (``net4821``
at 328.8 ps, the net of the miss, and ``net4641`` at 314.0 ps), split each over two BUFx6f buffers at the centres of
its loads' halves, and routed the six nets again. The detailed router left 198 violations after its first pass and
none after its fourth; the stage took 31 minutes on 6 threads. A scratch trial that split only ``net4821`` had come
down from 81 to 17 violations in two passes before it was stopped. After the routing ECO the swap stage found no
slew over its 310 ps target and made 26 swaps, for setup +2.4 ps and hold +3.2 ps on the layout's extraction.

Sign-off after the routing ECO
------------------------------

``make signoff-ctx_bank`` (14 jobs) on the flow of 14a8e25, with the two slew rows taken off the open list:
**SIGNOFF PASS ctx_bank: 28 passed** (not applicable: frozen, antenna, rebuilt, levels, goals, faults).

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +2.4 ps (``u_input.grant[1]`` to ``g_tag[1]`` write data)
   * - hold, FF, func and shift
     - +2.8 ps (a scan path into ``u_write_data``)
   * - slew
     - 280.3 ps at SS, 274.2 ps at TT, 282.1 ps at FF (limit 320 ps)
   * - clock-pin slew, port clock skew
     - 54.6 ps at TT (limit 60 ps), 15.9 ps at SS (limit 50 ps)
   * - mutants, coverage, gate-level simulation
     - 28 of 30 and 17 of 20; 100% of lines and branches; 22 of 22
   * - routing, drc, lvs
     - 0 violations; the kit deck on 39 of 195 windows; LVS passes
   * - static IR drop, power at TT
     - 1.52%; 50.26 mW
   * - cells and area
     - 34,651 placed instances, 4,690.8 um2 of cells, 57.2% of the core with the macros

Run again after the top's RTL change
------------------------------------

The top's check of its levels needs the partition's run on the present RTL, so the partition's whole sign-off run was
made again on the same layout after the bus stages of cc249b5. The first attempt could not build the top's bench that
tests the partition (MODMISSING for the stage's kit OR gate, since ``ctx_bus_or`` was not among the bench's files);
with the file listed (2118607) the run read SIGNOFF PASS with 28 checks: setup +2.4 ps, hold +2.8 ps, IR drop 1.52%,
50.26 mW, mutants 29 of 30 and 17 of 20, coverage 100% and 100%.
