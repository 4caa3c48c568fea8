Both levels from an empty build folder, with the routing ECOs' retry of the detailed route
=========================================================================================

Both levels were built again from committed files in a fresh checkout with an empty build folder (a new machine), on
the RTL of b97c97a, at 12 threads for the top and 6 for the partition. Times are UTC, 2026-12-30.

- 01:33, ``make -j2 NUM_CORES=12 BANK_CORES=6 build/ctx_cache/clock_eco_cells.odb`` at b0e102a: both levels'
  synthesis, the partition to its GDS (03:31) and views, the top through its detailed route (03:28, 0 violations)
  and the cells of its clock ECO (03:30). None of these stages changed after b0e102a.
- 02:46, from 0b14f3b (the routing ECOs and their retry, below), ``make -j2 NUM_CORES=12 BANK_CORES=6 signoff``
  once that make had ended: the partition's sign-off, the top's clock ECO, both timing and routing ECO rounds, the
  swap and flat stages, the final stage and GDS (05:27): revision A's top took 3 hours 54 minutes from an empty
  folder.
- 05:28, the command's second phase began the top's clock ECO again: route_retry.sh had a new date (04:50), since
  it had been copied back over two changed copies used to check ``check-route-retry``, with the same content. That
  stage was stopped before it wrote its database (``clock_eco.odb`` kept its date of 03:57), the script was given
  its date of 0b14f3b back (its content equals the commit's), and the command's remaining phases were started by
  hand at 05:41 (``make -j2 NUM_CORES=12 BANK_CORES=6 -k`` with the targets of each phase of ``signoff``). So this is
  not a ``make signoff`` run without a stop.

The routing ECOs and DRT-1231
-----------------------------

The top built from an empty build folder at 7c6e897 stopped in its first routing ECO with DRT-1231 on the SI pin
of ``u_victim_buffer.u_tags.gen_tag[14].tag_q[29]`` (``runs/ctx_cache_rebuild/record.rst``). Read in the detailed
router's worker set-up (TritonRoute's ``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper``), a repair
iteration maps each end of a kept wire that lies on a pin shape, inside its window, to that pin, and then stops with
DRT-1231 if none of that pin's access points lies inside the window. A kept wire that meets its pin away from the
access point that it was routed to, or from the access points of the present session, stops the router as soon as a
window boundary falls between the two. Each of the four stops of this flow (that one; the scan enable of
``u_victim_buffer.u_tags.allocate_index_q[0]`` in a clock ECO, 13a054d; the scan enable of
``u_victim_buffer.u_host_master.second_data_q[121]`` and the scan input of ``u_request_port.skid_fields_q[32]`` in
revision B's routes) was on a pin of ``SDFHx1_ASAP7_75t_L`` whose port has a shape on M2 as well as on M1 (SI:
123 nm of M2 beside its M1 shapes; SE; D). A test of the stored access points on the partition's routed database
could not be made complete: odb's Python and Tcl interfaces give only each pin's preferred access point, and the
partition's clean route meets 94% of the SDFHx1 SI pins away from their preferred one, so those two sets do not
tell a stale wire from a good one. The cause inside the router is therefore a reading of its code that agrees with
every stop seen, not a reproduced case.

The mend is the one that the sign-off tool's closing notes give for this error: take the stopping net's wires too,
keep its guides, and route again. From 0b14f3b each routing ECO runs in two sessions, ``eco_repair_route.tcl``
STEP=prepare (legalize, take the changed cells' nets' wires, route those nets globally, fill) and STEP=route (route
every net without wires in detail), and the route session runs under ``flow/scripts/route_retry.sh``: on DRT-1231
it lists the pin, and the next run takes that net's wires first (``flow/scripts/route_retry_pins.tcl``); a held
(special) net is never taken, and a pin that stops the stage twice, another error or more than eight stops fail it.
Revision B's two detailed routes run the same way. ``make check-route-retry`` checks the retry on a stand-in
route session; the net lookup of ``route_retry_pins.tcl`` was run by hand on the partition's routed database (a
named pin's net lost its wires; an unknown pin stopped it).

In this build no routing ECO stopped: each routed at its first run (``route retry: routed at run 1 with 0 nets
taken from their wires``), so the retry itself has not yet met a real stop.

.. list-table::
   :header-rows: 1

   * - routing ECO
     - cells of the ECO
     - nets routed
     - violations after the first iteration
     - iterations
     - time
   * - after the clock ECO
     - 32
     - 85
     - 446
     - 3, 0 violations at the end
     - 20 min
   * - first timing ECO round
     - 4,613
     - 8,173
     - 43,657
     - 4, 0 violations at the end
     - 38 min
   * - second timing ECO round
     - 1,183
     - 2,003
     - 16,223
     - 4, 0 violations at the end
     - 22 min

This top equals the closure run's from its detailed route on, where the top of 7c6e897 did not: its clock ECO
(``build/ctx_cache/reports/clock_eco.txt``) split five nets (``clktap_top_1_net``, ``clktap_top_4_net``,
``clktap_top_8_net`` and the head and skid gates' trees) at a target of 498.4 ps, and after it the top registers'
arrivals span 177.1 to 524.8 ps at SS (mean 497.6 ps) with two tree pins over the 55 ps guard (59.1 and 58.7 ps,
victim tag 9's gate tree); the timing ECO rounds changed 4,613 and 1,183 cells; the swap stage made 23 swaps. All
of these are the closure run's figures (``runs/ctx_cache_split/record.rst``). Which input made the top of 7c6e897
route differently (target 495.5 ps, four nets split, 5,632 cells) was not found; its stages ran on the same
commits' scripts at the same thread counts.

Pictures: ``a/routed.png`` and ``a/clock.png`` (flow/scripts/picture.tcl on ``build/ctx_cache/final.odb``).

Partition and revision A: sign-off and own checks
-------------------------------------------------

The partition, ``make signoff-ctx_bank`` (``signoff run signoff/ctx_bank.toml --release``;
``signoff_ctx_bank.log``): **SIGNOFF PASS, 29 checks** (not applicable: frozen, antenna, rebuilt, levels, faults),
its figures line equal to that of ``runs/ctx_cache_rebuild/record.rst``.

Revision A's top, ``make signoff-ctx_cache`` (``signoff run signoff/ctx_cache.toml --release``; ``a/signoff.log``):
**SIGNOFF PASS, 30 checks** (not applicable: frozen, antenna, rebuilt, faults); ``record`` passes. Its figures line
equals that of ``runs/ctx_cache_split/a/signoff.log``: setup +5.8 ps and hold (shift, FF) +1.8 ps *(estimate)*,
power 247.00 mW, 34,137 endpoints timed, die 148,513 um2, wire length 1,659,900 um.

The project's own checks, ``make NUM_CORES=6 BANK_CORES=6 signoff-checks`` on that sign-off run (excerpt
``a/own_checks.txt``), pass, each with the figures of ``runs/ctx_cache_split/a/own_checks.txt``: flat timing
*(estimate)* func setup +11.2 ps at SS, func hold +5.3 ps at FF, shift hold +5.3 ps at FF; core clock insertion
501.2 ps and skew 66.4 ps at SS; flat clock-tree slew 59.2 ps at SS, 56.4 ps at TT and 55.9 ps at FF
(``clkbuf_2_3__f_u_victim_buffer.u_tags.gen_tag[9].tag_clk/A``), no pin over 60 ps in func or shift; SLVT 9.51%;
four-state reset and scan shift pass on the routed netlists; each check failed on its bad cases.

Revision A's hand-off views were built (``make handoff-a``, ``build/handoff/a``).

Revision B on this revision A: not finished
-------------------------------------------

``make rev_b`` started at 05:45 on revision A's routed database (the command's second phase): pins, port buffers
and the global route stage, then revision B's detailed route with revision A's clock wires held, on 1,286 nets.
That route went from 6,761 violations after its first iteration to 3 after its ninth and 2 (two shorts on M4) from
its fourteenth on, and still read 2 at its sixtieth, its later iterations taking up to 13 minutes each
(``b_route.txt``: the violations of each iteration). The run was stopped in its 61st iteration at 08:01, before the
end of the session, so revision B's detailed route has no result on this revision A, and its routing ECO, GDS,
change list, sign-off, own checks and hand-off views were not reached. Which shapes the two shorts join was not
read: the router writes its report only at its end. On the revision A of the RTL before b97c97a the same stage
ended with 0 violations after its seventh iteration (``runs/ctx_cache_b_hold/record.rst``); this revision A's clock
tree differs from that one by the clock ECO's five split nets and their buffers, beside which revision B's hold
obstructs tracks.

To read where the shorts lie, the same detailed route was run again on the same held database, by a copy of
``rev_b_detail_route.tcl`` that stops after its 15th iteration (``-droute_end_iter 15``) and writes the router's
report; it repeated the stopped run's counts up to its 12th iteration (6,761, 617, 475, 70, 59, 59, 14, 14, 4, 3,
3, 3) and ended with three markers (``b_route_drc_iter15.txt``), all within 0.2 um of (455.1, 0.4) um, at the die's
south edge beside the victim buffer's SRAM macro ``u_victim_buffer.u_data.u_beat0_macro.u_macro``: a short on M2
between the host inputs ``m_axi_rdata[78]`` and ``m_axi_rdata[165]``, and M4 spacing markers between
``m_axi_rdata[145]`` and VSS and between ``m_axi_rdata[145]`` and that macro. So the stopped run's two M4 shorts
most likely lie there too, among revision B's moved south-edge pins of the read data bus where they meet the
macro's edge; that was not confirmed on the stopped run, and no change to revision B's pins was tried.
