Top: bus stages, spread placement and delay-cell hold repair
=============================================================

The detailed route of the top on the RTL of acf0f73 did not converge (``runs/ctx_cache_final/record.rst``). This run
takes the top again from synthesis, on the RTL of cc249b5 and the flow of cc06290, with ``make`` on 8 threads. The
partition is the signed-off one of ``runs/ctx_bank_eco/record.rst``; its stages did not run again.

Cause
-----

The plan puts about 1,700 wires across the busiest cut of the strip, on M4 and M6. On the repaired global route of
acf0f73, 2,709 nets had pins on both sides of the strip's middle (x = 272 um), counted by a probe script on the
database. Traced back through buffers, banks 2 and 3 sent 541 and 556 of them west and banks 0 and 1 sent 324 each
east: synthesis had merged each bit of the response and eviction buses into one wide OR at the far end, so every bank
brought its whole bus across the die. M2 carried 478,742 um of the 1,702,536 um of routed wire, and the router's
violations after its first pass were mostly on M2 (about 24,000 of 54,254).

Two more causes added to the crowding. The strip's cells take 7% of its free area (4,373 um2 of cells in detailed
placement), but at a placement density of 0.60 they stood in a few tight groups under the buses. Hold repair after
the tree took 8,607 BUFx2 cells, placed beside the port registers in those groups.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - effect
   * - each stage of the response, eviction and miss buses is one kit OR gate a bit (``ctx_bus_or``), one stage
       beside each bank
     - cc249b5
     - 1,858 nets across the middle of the strip after detailed placement (2,667 with kept wires in 8530671, which
       synthesis did not honour), at most 2,229 at any cut; 2,511 stage gates, 25,664 cells in synthesis
   * - placement density 0.35 in place of 0.60
     - 4c8dbef
     - setup -45.7 ps at SS after detailed placement, on placement parasitics (-23.0 ps on acf0f73)
   * - hold repair after the tree with the kit's delay cells (``hold_delay_cells``)
     - 8530671
     - 3,803 HB4xp67 cells on 3,961 endpoints, in place of 8,607 BUFx2 in a trial on the tree of acf0f73
   * - 30% of M2 and 20% of M3 kept back in global routing (15% before)
     - 8530671
     - see below
   * - setup repair without the threshold-voltage move once the delay cells are in
     - cc06290
     - ``repair_timing -setup`` stopped with signal 11 in its move setup on the tree database; the swap stage after
       routing makes the threshold-voltage swaps

A trial global route of the old clock-tree database with 45% of M2 and 30% of M3 kept back ended with an overflow of
171 after 30 extra iterations (22 minutes), so the bus demand had to come down before M2 could be relieved further.

Clock tree
----------

The tree reached the top's free registers at 607.0 ps at SS and the partitions' registers at 611.1 ps (latest pin
plus the partition's 229.9 ps), on estimated wires. Before repair setup read -168.3 ps and hold -88.4 ps; after it,
setup -40.9 ps on the raw reset gate of ``m_axi_rready`` (its 500 ps bound from ``rst_n``) and -2.9 ps in the core
clock's group, and hold +10.0 ps at SS and FF, for 84,589 um2 (57%).

Global route
------------

The first global route of the stage ended without overflow after 10 extra iterations in 3 minutes 46 seconds
(acf0f73: 39 iterations, 21 minutes), with 1,568,284 um of wire (1,797,715 before) and M2 at 32.7% of its
derated resources (37.7%).
Timing on the first global route read setup -297.1 ps and hold -24.3 ps. Repair inserted 731 slew buffers, took
setup to -62.5 ps (1,735 cells resized, 111 buffers) and hold to +3.5 ps (23 buffers). The stage's second whole
global route ended without overflow in 2 minutes 9 seconds, and again gave back the repair of the long nets: setup
-357.6 ps at ``u_bank0/fill_data[195]``, hold -10.3 ps. The repair stage with incremental routes buffered the
register clock's test multiplexer (392.4 ps of slew) and one other logic-driven clock net, and its first round left
setup at -83.8 ps on the response bus (``u_response_merge.data_q[489]``, from bank 2 through its three stages), TNS
-1,440.9 ps, and hold at +2.5 ps, for 84,920 um2 (58%). Its second round stopped in the incremental router (GRT-0228,
a horizontal edge usage of 65535), so the stage now runs one round. The scan enable's net to the write combiner's
data registers still read 474 ps of slew against the 320 ps limit after it.

``global_route_congestion.png`` is the congestion of the repaired database, routed again in a session of its own
(20 extra iterations) to draw the map. The saturated band under the partitions takes about the upper 40% of the
strip, against about 60% on acf0f73 (``runs/ctx_cache_final/trial_congestion_M6.png``).

The response path shows what the stages cost: the partition's output drives its pin at 223 ps of slew, and the first
stage gate (OR2x2, SLVT) takes 165 ps to drive 35 fF of wire toward the next bank. Repair resized the stage gates and
buffered between them, but without the threshold-voltage move it could not close the last 84 ps at global route.

Detailed route
--------------

The detailed route (8 threads) ended with 0 violations and 0 antenna violations after 52 minutes.

.. list-table::
   :header-rows: 1

   * - router pass
     - acf0f73
     - cc249b5
   * - first
     - 54,254 (33 minutes)
     - 18,711 (16 minutes)
   * - second
     - 34,832 (37 minutes)
     - 2,458
   * - third
     - stopped at 33,472
     - 1,710
   * - fourth
     - 
     - 37
   * - last
     - 
     - 0

Routed wire came to 1,481,694 um (1,702,536 um after the first pass on acf0f73), with 354,652 um on M2
(478,742 um).

Routing ECO
-----------

On the routed layout's extraction, 841 nets read over the routing ECO's 300 ps of slew: most are long wires to two
loads at 300 to 350 ps, and a few reach 490 to 1,020 ps. The stage split all of them, which put 1,682 buffers at the
loads, and its detailed route had 18,417 violations at half of its first pass when it was stopped. A buffer at a
load leaves a long wire as long as before, so splitting does not mend such a net. Both ECO stages are left out of
this pass (``TOP_ECO_ROUTE_SPLIT`` and ``TOP_ECO_TRIALS`` at 0 in the Makefile), and the slew and setup misses go to
the sign-off run and the open list. The long nets need repeaters along their routes, placed on the routed layout, or
repair at global route with a margin that covers what the detailed route adds.

Sign-off run
------------

``signoff run signoff/ctx_cache.toml`` on the layout of d9e82f9 (12 jobs), with the partition's passing run of
14a8e25 beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, crossings, design, grid, parasitics, corners, bench, coverage, gatesim, power,
       exceptions, constrained, sdc, lvs, routing, mutants
     - pass
   * - slack
     - func setup -157.5 ps at SS (598 of 16,136 endpoints, -24.3 ns), from ``u_bank3/rsp_data[97]`` through the
       three bus stages; func hold -47.2 ps at FF (848 endpoints), on scan-in pins; shift hold -107.1 ps at SS on
       AXI4-Lite inputs, and shift removal -77.0 ps from ``reg_rst_n``
   * - electrical
     - slew over 320 ps at 335 pins at SS (worst 431.5 ps)
   * - clocks
     - port skew 58.0 ps (``bank_rst_n_q``), clock-pin slew 101.2 ps at TT on 38 pins
   * - ir
     - 4.90% on VDD, 1.32% on VSS, against 1.0%
   * - macros
     - the top's copy of the partition's master holds both the placed and the routed LEF's obstructions
   * - structure
     - 14 constant outputs and 33 unread inputs not yet under ``[[allow]]``; with the allowances of caec5d0, which
       the interface manual fixes, ``--only structure`` passes on the same layout
   * - drc
     - M6.W.3 (16 markers) and M7.W.3 (4) on 308 of 1,540 windows: the clock trunk's double-width rule gives a width
       that is an even multiple of the minimum, which the deck forbids
   * - levels
     - the partition's passing run predated the top's RTL change; with its run made again on the same layout
       (SIGNOFF PASS, 2118607), ``--only levels`` passes
   * - record
     - no row of the top in ``runs/signoff.csv`` yet; its 17 figures were recorded by a run with ``--record`` of the
       checks that give them (size, placement, slack, bench, power, exceptions, routing)
   * - equiv, rtl
     - the partitions' 16 ``scan_in`` pins, driven by the top's scan stitching, differ from the synthesized netlist
       and the RTL; 101 counter registers are undecided beside them

Own checks on the same run
--------------------------

``make -f scripts/checks.mk own-checks show-check-faults`` and ``make -f scripts/sim_checks.mk check-four-state
check-scan-shift show-sim-check-faults``: the four-state reset passes on the routed netlists of both levels, and the
scan shift through the top's 16 chains (1,948 to 1,949 flops each, through the partitions' chains) and the
partition's 4 passes. The SLVT share is 2.9% (5,072 of 175,802 cells). Flat timing misses: setup -444.2 ps at SS on
the fill data from the victim buffer into bank 0's input registers, whose pins the partition's views read at
-25.9 ps, so the views and the flat run disagree there by about 400 ps. A report of that path in a flat session
(SS) shows 985.1 ps from the top's repeater beside the victim buffer (a BUFx6f driving 129.3 fF) to the first hold
buffer inside bank 0; the join of the two levels' parasitics at the partition's pin is the first suspect, and it is
not yet explained. The core clock's
flat insertion is 966.6 ps at SS (mean 634.7 ps, latest 745.7 ps, and the divider's flop beside the root at 81.9 ps,
which sets the skew of 663.8 ps), and 386 clock-tree pins are over 60 ps of slew at SS, the worst at the inputs of the
trunk's delay buffers (366.4 ps). Every own check failed on its bad case.

What the next pass needs
------------------------

Repeaters along the long two-load nets (the routing ECO's split does not shorten them), the trunk rebuilt so that
its delay buffers are not fed through long wires, the partition's LEF written into the top's master without the old
obstructions, the scan-in pins of the partitions declared as inserted, the structure allowances with their reasons,
hold repair of the AXI4-Lite and shift paths in the flow, and the swap stage's endpoint lookup on the routed top.
