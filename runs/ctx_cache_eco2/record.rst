Top: riser buffers, path upsizing and a second timing ECO round on the routed layout
====================================================================================

This run starts from the detailed route of the top of f06ef3f (``runs/ctx_cache_trunk55/record.rst``), which this
run did not redo, and takes the stages after it again on the flow of 4204d42: the clock ECO, its routing ECO and
extraction, the timing ECO's first round (nine sessions), its routing ECO and extraction, the second round (five
sessions), its routing ECO and extraction, the swap stage, the final stage and the GDS, with
``make -j2 NUM_CORES=12 BANK_CORES=6 build/ctx_cache/final.odb build/ctx_cache/final.gds`` (run in three parts,
since the stages were changed between them; each part ran only stages whose inputs had changed). The partition is
the one of ``runs/ctx_bank_slew/record.rst``, unchanged.

Causes found on the top of f06ef3f
----------------------------------

.. list-table::
   :header-rows: 1

   * - miss on the top of f06ef3f
     - cause read on the database
   * - setup at SS, -75.9 ps on 58 endpoints of the response merge
     - the timing ECO's resizer stopped at its worst endpoint (a partition input) and left the other misses: bank
       3's response crossed 464 um (x 513 to 49 um) through BUFx2 and BUFx4 repeaters and OR stages of the L and
       R flavours, 821 ps from the partition's pin to the register, with up to 215 ps of slew at an OR stage's input
   * - slew at 12 pins, up to 377.0 ps
     - BUFx16f repeaters of the slew repair driving long nets with several far loads; a larger driver does not
       help there
   * - shift hold at FF, -27.1 ps into ``u_request_port.head_fields_q[134]/SI``
     - the flow's shift sessions read the shift SDC's case on ``scan_en``; OpenSTA gives no clock to registers
       behind a clock gate whose test enable is held at 1, so every gated register's scan input was untimed in the
       flow (no path found), while sign-off times them
   * - flat clock-tree slew at bank 2's root buffers (68.9 and 70.0 ps) and at ``reg_clk_out`` (70.5 ps)
     - the 64 um riser's resistance between bank 2's tap and its pin; a BUFx2 port buffer of the L flavour driving
       the port's 10 fF

Changes (77a7881, 566989a, 4204d42)
-----------------------------------

- Clock ECO: a BUFx16f at the pin end of each partition's riser, charged 16 ps in the balance; drivers of
  clock-tree pins over 55 ps take larger SLVT buffers; the list of changed cells takes the names that the resizer
  gives (the routing ECO had stopped on ``clkeco_0``, which the resizer had named ``clkeco_030015``).
- Timing ECO, setup session: every data cell on a path under 15 ps takes SLVT and, on a net longer than 25 um, a
  larger size of its function; scan registers driving pins over 290 ps take SDFHx3; pins over 295 ps behind a
  driver that can grow no more get a BUFx12f repeater half way; ``reg_clk_out``'s port buffer takes a BUFx6f.
- Timing ECO, hold sessions: ``scan_en`` free in shift; hold at an output port repaired at the input of the port's
  own buffer.
- A second timing ECO round on the routed layout's new extraction, ahead of the swap stage.

Stages
------

Clock ECO, on the extraction of the detailed route (``reports/clock_eco.txt``): 3 delay buffers added and 13 taken
out in 16 groups, 4 riser buffers, 3 drivers upsized (two taps of the top's registers, BUFx12 to BUFx16f, and one
gated branch's buffer). On the extraction after its routing ECO (``reports/clock_groups.txt``, SS, func, means
from the clock port, a partition's being its pin's plus its insertion of 164.1 ps): partitions 495.8 to 500.9 ps
(the riser buffers took 17 to 23 ps against 16 charged), taps of the top's registers 486.9 to 500.4 ps, register
clock 489.1 ps, top registers of core_clk latest 511.3 ps and mean 493.4 ps. The routing ECO ended with 0
violations in 30 minutes on 12 threads.

Timing ECO, first round, on the clock ECO's extraction (flow SDC): setup at SS from -231.1 ps to -3.3 ps, the last
endpoint under 15 ps being the flow-only ``scan_en`` into bank 3 (sign-off holds it at 0 in func); 2,179 cells took
SLVT or a larger size, 13 scan registers SDFHx3, 25 repeaters went in, and 42 input pins over 300 ps came to 0 on
the session's reading (the new nets had no parasitics). The hold sessions put in 130 delay cells (108 at FF in
func; 20 at FF in shift, of which one at ``head_fields_q[134]/SI``, read at -19.7 ps, and 12 at the
``s_axil_rdata`` port buffers, read at up to -14.2 ps); the check sessions kept all. Its routing ECO routed the nets
of 4,287 listed cells again (0 violations, 51 minutes). On that layout's extraction setup at SS read -218.8 ps
(``u_response_merge.data_q[464]``): a buffer of the slew repair (BUFx2, L flavour) that the session had seen without
parasitics drove 37.9 fF at 253 ps of slew, and the paths through it had not been upsized, since they read
+27.7 ps in the session.

Timing ECO, second round, on that extraction: setup at SS from -218.8 ps to -2.3 ps (the same flow-only endpoint),
990 cells changed, 2 repeaters, 2 scan registers SDFHx3; 14 delay cells at FF in func, none in shift, all kept. Its
routing ECO routed 1,264 listed cells again (0 violations, 34 minutes). The swap stage read setup at -1.6 ps and
no pin over 310 ps, and made 30 swaps for hold in 34 trials; its hold figure (-20.9 ps) is the register clock's
mixed latency with two corners in one session, which sign-off, one corner at a time, does not see.

A weakness of the stages: a cell whose only change is its threshold-voltage flavour has the same footprint and
pins, yet the timing ECO lists it for the routing ECO, which routes its nets again. Most of the 4,287 and 1,264
cells were such swaps; the rerouting made some paths longer.

Sign-off
--------

``signoff run signoff/ctx_cache.toml --out build/signoff/ctx_cache -j 10 --record`` on this layout (a first
run, stopped when its slack and electrical groups had failed only on the pending rows for them, which had nothing
left under them; the rows were removed and the run was made again).

Verdict: **SIGNOFF PASS ctx_cache: 29 passed** (not applicable: frozen, antenna, rebuilt, faults, record). Excerpts:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup (func), worst slack
     - +2.6 ps at SS, +171.7 ps at TT, +213.7 ps at FF
   * - hold, worst slack
     - func +18.3 ps at SS, +17.1 ps at TT, +5.5 ps at FF; shift +17.5, +14.8 and +5.2 ps
   * - slew, worst pin at SS
     - 301.0 ps at ``wire24343/A`` (limit 320 ps)
   * - clocks (13 items)
     - clock-pin slew at most 48.4 ps; port skew of core_clk 19.3 ps at SS, 24.2 ps at TT, 28.2 ps at FF (at most
       50 ps); mean arrival of core_clk's port registers 459.8 ps at SS
   * - static IR drop
     - 0.48% on VDD, 0.46% on VSS (at most 1%)
   * - DRC, LVS, routing
     - drc passes on the 308 windows drawn (of 1,540); LVS passes (metal and vias traced to the pins); routing
       passes
   * - gate-level simulation, mutants, bench, equivalence
     - 22 of 22, 2 of 2, 14 of 14, 6 of 6 items passed
   * - size
     - 42,464 placed cells, cell area 6,688.1 um2, die 148,512 um2
   * - power at TT
     - 246.26 mW, each partition counted with the 52.3 mW of its own run

Figures written to ``runs/signoff.csv`` by ``--record``: setup slack 0.002554 ns, hold slack 0.005183 ns, power
246.26 mW, wire length 1,631,550 um, 34,081 timed endpoints.

Pictures: ``routed.png`` (the routed top) and ``clock.png`` (the clock nets), made by ``flow/scripts/picture.tcl``
on ``build/ctx_cache/final.odb``.

The project's own checks
------------------------

``make -k -f scripts/checks.mk own-checks FLAT_JOBS=2`` on the sign-off runs of this top and of the partition
(``build/timing_checks/flat``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (both netlists, each partition's SPEF)
     - FAIL: func setup -14.2 ps at SS, total -38.8 ps, on five paths from ``u_request_port.head_fields_q`` into
       ``u_bank3/u_input.request_wdata`` (worst bit 424), which sign-off times through the partition's Liberty view;
       +171.7 ps at TT and +211.8 ps at FF; hold +22.4, +11.9 and +5.3 ps at SS, TT and FF in func, +18.9, +11.9
       and +5.3 ps in shift
   * - clock insertion and skew
     - PASS: core clock 490.0 ps and 49.5 ps of skew at SS, 395.7 and 61.8 ps at TT, 349.3 and 74.4 ps at FF, the
       same in shift; register clock 466.3 ps and 17.4 ps at SS
   * - clock-tree slew
     - PASS: 58.4 ps at most at SS in the core domain (``_36733_/B``), 41.7 ps in the register domain; no pin over
       the SDC's 60 ps in either mode or corner (was 70.5 ps and 5 pins on the top of f06ef3f)
   * - SLVT share
     - PASS: 7.24% of 167,604 cells (top 13.04%, partition 5.27%)

Revision B on this layout
-------------------------

``make NUM_CORES=12 BANK_CORES=6 rev_b`` took revision B from this run's final database through the pin move, the
global route with port repair, the detailed route of the nets left without wires (1,160 nets, 0 router violations),
the final stage and the GDS. The pin-order check passes (690 host pins on the south edge in revision A's order).
The pin move and port repair changed 471 cells. Port setup at SS with revision B's budgets, on the flow's readings
(``build/ctx_cache_b/reports``):

.. list-table::
   :header-rows: 1

   * - port group
     - revision A's layout, extracted
     - global route, after port repair
     - routed, extracted
   * - host inputs
     - +77.7 ps
     - +1.3 ps
     - -61.5 ps (40 endpoints)
   * - host outputs
     - +93.4 ps
     - -3.1 ps (1)
     - +13.6 ps
   * - request inputs
     - +47.6 ps
     - +32.8 ps
     - +47.6 ps
   * - request outputs
     - +59.0 ps
     - +124.2 ps
     - +59.0 ps

The host inputs lost 63 ps between the global route's estimate and the routed extraction. Revision B's flow has no
timing ECO after its detailed route, and its sign-off was not run. The first attempt at B's detailed route, made side
by side with the sign-off run of revision A, was stopped by the kernel's out-of-memory killer (24 GB); it was made
again after that run.

Hand-off views
--------------

``make NUM_CORES=12 BANK_CORES=6 handoff-a`` built revision A's views from this run's final database at commit
5108839 (``build/handoff/a/manifest.txt``: GDS 156,031,882 bytes, sha256 b59a1708...; database 169,802,531 bytes,
sha256 3fb03614...). They were not read back by a timer.
