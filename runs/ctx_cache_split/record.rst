Revision A with split clock nets at its clock ECO
=================================================

This run lays out revision A's top again from its clock ECO, on the RTL of b97c97a, so that the project's own flat
clock-tree slew check passes. On the layout of ``runs/ctx_cache_held/record.rst`` that check read 85.3 ps against
the SDC's 60 ps at 11 tree pins, in the request port's gated head and skid trees and below ``clktap_top_1``. The
partition was not built again: its routed database, views and sign-off are those of that record. The top's stages
up to its detailed route were kept (their content stamps did not change); ``make NUM_CORES=12 BANK_CORES=6 top``
redid the clock ECO and every stage after it on the flow of 37525cb. The files under ``build/`` that this record
names were in that build folder, which is gone (section Revision B).

Change
------

The clock ECO (``flow/scripts/clock_eco.tcl``) already grew the drivers of tree pins over its guard of 55 ps at SS,
but the far pins of these trees were behind their nets' wire, not behind their drivers, which were already the
kit's largest buffers. The stage now splits a clock net whose pin over the guard lies more than 40 um from its
driver: the net's loads beyond 40 um, in clusters of at most 50 um, move to a new BUFx16f (``clksplit_*``), placed
on the line from the driver to the cluster's centroid. Below a top tap it stands at 0.6 of the way; below any other
driver, which keeps leaf buffers on every side, at 0.25.

A first try put every buffer at 0.6 of the way. Measured on the extraction after the clock ECO, the head gate's
tree then read 99.2 ps at the new buffer's input, 25 um from its driver: its routed wire ran 1975 ohm, 564 ohm of
it shared with the branch to ``clkbuf_leaf_30``, which lies on the opposite side, and the far registers came 35 ps
later than the rest of that gate's. The stage's report listed only the first pin of each driver, which hid that
pin; it now lists every pin over the guard.

The clock ECO on the detailed route's extraction (``build/ctx_cache/reports/clock_eco.txt``): 24 tree pins over the
guard at SS in func, worst 83.8 ps at ``clkbuf_leaf_29_u_request_port.head_clk/A``; 5 delay buffers added and 15
taken out in 18 groups (target 498.4 ps), 4 riser buffers, 7 drivers grown, and 5 nets split:

.. list-table::
   :header-rows: 1

   * - net
     - loads moved
     - new buffer at
   * - ``clktap_top_1_net``
     - 5 middle buffers (``clkmid_10`` to ``clkmid_14``), 47 to 70 um from the tap
     - (80.5, 81.9) um, 0.6 of the way
   * - ``clktap_top_4_net``
     - all 4 middle buffers (``clkmid_25`` to ``clkmid_28``), 41 to 60 um
     - (204.5, 77.2) um, 0.6
   * - ``clktap_top_8_net``
     - 3 middle buffers (``clkmid_43``, ``44``, ``46``), 48 to 58 um
     - (402.0, 78.5) um, 0.6
   * - the head gate's tree, ``clknet_2_2_0_u_request_port.head_clk``
     - ``clkbuf_leaf_28`` and ``29``, 46 to 48 um
     - (87.2, 102.6) um, 0.25
   * - the skid gate's tree, ``clknet_2_2_0_u_request_port.skid_clk``
     - ``clkbuf_leaf_27`` and ``28``, 69 to 75 um
     - (73.4, 100.4) um, 0.25

On the extraction after the clock ECO (``build/ctx_cache/reports/clock_groups.txt``), two tree pins stay over the
guard, both under 60 ps: 59.1 and 58.7 ps at the two middle buffers of the victim tag 9 gate's tree. The top
registers' clock arrivals span 177.1 to 524.8 ps at SS (mean 497.6 ps); the groups ``tap_clktap_top_1`` (459.8 to
518.0 ps) and the head and skid gates (469.5 to 517.7 ps) are the widest, since the split buffers' loads now come
later than the rest of their groups.

The clock ECO was run twice more by make: a ``git stash`` and ``stash pop`` gave its script a new date after the
second try, and the stage that make then started wrote ``clock_eco_cells.odb`` and ``clock_eco_changed.txt`` again
from the same script and inputs before it was stopped, during the routing ECO. That stopped run overwrote the
routing ECO's log, ``build/ctx_cache/logs/clock_eco_route.log``, so no log of the routing ECO that made
``clock_eco.odb`` remains; the database, its extraction and the groups' report are those of the completed second
try, and their dates were set in that order by hand. The detailed routes after it and sign-off report no router
violation.

Results
-------

Top, on the flow's own views (SS, func, the flow SDC, which is tighter than sign-off's on the ports that revision B
moves and times the flow-only scan enable into the partitions):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - timing ECO, first round
     - -212.9 to -65.8 ps
     - +17.5 ps at SS
     - 2,282 cells faster or larger, slew repair at 211 pins; 122 hold cells at SS and FF, 50 in shift; routing ECO of
       4,613 cells, 0 violations at its end
   * - timing ECO, second round
     - -68.3 ps
     - +6.9 ps at FF, func and shift
     - 864 cells faster or larger, 15 hold cells; routing ECO of 1,183 cells, 0 violations at its end
   * - swap stage
     - -54.0 ps
     - -59.6 ps (flow-only shift paths)
     - 23 swaps in 61 trials
   * - flat stage
     - flat -17.8 to +11.2 ps
     - +5.3 ps at FF
     - 1,869 swaps found, 1 rejected for hold, 1,868 kept

Revision A: sign-off and own checks
-----------------------------------

Sign-off of revision A's top (``a/signoff.log``, ``make signoff-ctx_cache`` with ``SIGNOFF_JOBS=6``, ``signoff run
--release``, flow of 37525cb): **SIGNOFF PASS, 30 checks** (not applicable: frozen, antenna, rebuilt, faults);
``record`` passes against ``runs/signoff.csv``. Figures (timing figures are *(estimate)*, as the README defines):

- setup at SS, TT, FF: +5.8, +75.9, +116.7 ps (``bank_rst_n_q`` to ``m_axi_bready``; register paths +24.1 ps at
  SS); func hold at SS, TT, FF: +20.5, +16.9, +3.3 ps; shift hold at FF +1.8 ps; 34,137 endpoints timed;
- slew 293.0 ps at most (``_28797_/A``, limit 320 ps); clock-pin slew 45.7 ps; port skew of the core clock 30.9 ps
  at SS, 30.5 ps at TT, 31.4 ps at FF (limit 50 ps);
- power at TT 247.00 mW (the four partition copies and the victim buffer's SRAMs 224.8 mW); static IR drop 0.48%;
- 0 router violations; DRC passes on the 308 windows drawn; LVS passes; gate-level simulation 24 of 24; mutants
  pass (29 of 30, 20 of 20; survivor 5 of the partition's list, as before);
- 42,720 placed cells, 25,873 synthesized; die 148,513 um2.

The project's own checks on that sign-off run (``make NUM_CORES=12 BANK_CORES=6 signoff-checks``; excerpt in
``a/own_checks.txt``) all pass, and each of them failed on its bad case:

- flat timing *(estimate)*: func setup +11.2 ps at SS, +87.3 ps at TT, +130.4 ps at FF; func hold +22.4 ps at SS,
  +11.9 ps at TT, +5.3 ps at FF; shift hold +16.9 ps at SS, +11.9 ps at TT, +5.3 ps at FF;
- clock insertion and skew, flat: core clock latest 496.2 ps at SS (insertion figure 501.2 ps, skew 66.4 ps), 404.1 ps
  and 72.1 ps at TT, 356.0 ps and 81.4 ps at FF; register clock 475.8 ps and 13.5 ps at SS (limits 595 ps, 714 ps and
  100 ps);
- clock-tree slew, flat: worst 59.2 ps at SS, 56.4 ps at TT and 55.9 ps at FF, at
  ``clkbuf_2_3__f_u_victim_buffer.u_tags.gen_tag[9].tag_clk/A``, over all 39,694 core and 203 register clock tree
  pins in func and shift; no pin over the SDC's 60 ps (85.3 ps on the layout before);
- SLVT share 9.51% (15,961 of 167,860 cells; top 21.92%, partition 5.27%);
- four-state reset on the RTL and on the routed netlists: no control output unknown after both resets;
- scan shift on the routed netlists: the partition's 4 chains of 1,565 flops and the top's 16 chains of 1,949 to
  1,950 flops shift 256 pattern bits each with no wrong bit.

Pictures: ``a/routed.png`` and ``a/clock.png`` (``flow/scripts/picture.tcl`` on ``build/ctx_cache/final.odb``).

Revision B
----------

Revision B was not built on this revision A in this build: the run was stopped in revision B's detailed route,
and this build folder did not survive it, so its databases, reports and logs are gone. Both levels were then
built again from an empty build folder, ``runs/ctx_cache_rebuild/record.rst``.
