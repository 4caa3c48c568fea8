Revision A on the RTL that fails requests held at the request port
===================================================================

This run lays out revision A again after the RTL change of b97c97a, in which the request port fails the requests
that it holds when their line's refill fails (specification, section Responses; interface manual, section Order on
one line). The partition's RTL did not change. The build folder started empty, and the run is the main build's
``make -j2 NUM_CORES=12 BANK_CORES=6`` of the phases of ``make signoff``. It stopped twice on faults of the flow,
each fixed by a commit of its own, and was started again after each, redoing the stage that had failed and the
stages after it. Revision A's top reads SIGNOFF PASS with 30 checks at the release bars on the flow of 7c549a0.
Revision B, built on it with the flow of 4d57c4f, does not sign off.

Change and its cost
-------------------

The mend adds a registered copy of the read-error event and its line, two mark bits with a 28-bit compare each in the
port, a one-entry error register and its insert at the response output register, and two counter events. The top's
synthesis grew from 25,664 to 25,873 cells. The partition's synthesis is unchanged at 23,098 cells.

Partition
---------

The partition was built from an empty folder on the flow of b97c97a and read SIGNOFF PASS with 29 checks at the
release bars (``build/signoff/ctx_bank``), with the figures of release 1.0: setup +11.7 ps at SS, hold +4.2 ps at
FF (both *(estimate)*, since the SRAM views are typical-only), 52.30 mW, 19,045 um2.

A flow fault met on the top
---------------------------

The routing ECO after the clock ECO stopped twice at the same point of its first iteration with DRT-1231 on the
scan enable pin of ``u_victim_buffer.u_tags.allocate_index_q[0]``. The clock ECO had changed 27 cells, clock gates
among them, and the stage took every net on a changed cell's pins from its wires, the 30-pin scan enable net of the
victim tags included. The cell had not moved, its pin kept a preferred access point from the detailed route, and
``pin_access`` on the same database, made ready as in the stage, found an access point for every one of 128,040
pins, so the fault lies in the router's reuse of access points in an incremental route. The clock ECO changes only
clock nets, so the stage now keeps the wires of every routed net of another type on a changed cell
(``TOUCH_TYPES=CLOCK``, 13a054d). It then routed 51 nets instead of 65 and ended with 0 router violations.

Results
-------

Top, on the flow's own views (SS, func, the flow SDC, which is tighter than sign-off's on the ports that revision
B moves and times the flow-only scan enable into the partitions):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - placement (ideal clocks)
     - -2.1 ps
     - +18.8 ps
     - worst ``m_axi_rready``; core +42.7 ps
   * - global route, before and after repair
     - -131.7 and -146.8 ps
     - -2.9 and -20.9 ps
     - worst the flow-only ``u_bank3/scan_en``; no overflow
   * - detailed route
     -
     -
     - 0 router violations after 45 minutes on 12 threads
   * - clock ECO
     -
     -
     - 5 delay buffers added and 15 removed in 18 groups, target 498.4 ps; its routing ECO 0 violations
   * - timing ECO, first round
     - -212.8 to -60.4 ps
     - +23.6 ps at SS
     - 2,334 cells faster or larger, 27 slew repeaters; routing ECO of 4,479 cells, 0 violations
   * - timing ECO, second round
     - -69.4 to -60.9 ps
     - +10.0 ps at FF, func and shift
     - 1,150 cells; routing ECO 0 violations
   * - swap stage (flow of 7c549a0)
     - -61.8 to -54.2 ps
     - -66.1 to -59.5 ps (flow-only shift paths)
     - 24 swaps in 61 trials, ``bank_rst_n_q`` to SLVT among them (``m_axi_bready`` -61.8 to -46.3 ps)
   * - flat stage
     - flat -15.9 to +11.8 ps
     -
     - 2,019 swaps, none rejected for hold

The swap stage then stopped twice before its first trial: first with STA-2201 on a lookup that c481137 made exact
(that cause was inferred wrongly), then, as read from the error's trace, on an endpoint to which no path was found,
which e9d9074 now skips. Its change to the shared ``eco.tcl`` made ``make`` redo the partition's last stages, whose
routed database came out byte-identical to the signed-off one (``cmp`` against ``build/signoff/ctx_bank/layout``),
and the top's hash-stamped stages did not rerun. The top's date-stamped stages after the detailed route were then
given new dates in their order, but the partition's clock insertion report, which the clock ECO reads, was written
again after that, so the resumed run redid the top from its clock ECO onwards, through the final stage and GDS.

First sign-off of the top, and its faults
-----------------------------------------

The resumed run's sign-off of the top (flow of e9d9074) read SIGNOFF FAIL with 27 checks passed:

- ``slack``: ``m_axi_bready`` at -5.8 ps at SS, from ``bank_rst_n_q``, a scan flop of the L flavour. The swap stage
  had taken no cell on it: an output port ends paths of two groups (the register's and the max delay of its reset
  gate from ``rst_n``), and since e9d9074 the stage took no cells when it found more than one path. 7c549a0 takes
  the worst of them. Timed as sign-off does on the same database, the swap of ``bank_rst_n_q`` to SLVT read
  +9.7 ps and left hold as it was (+25.5 ps on the flop's worst hold path at FF).
- ``levels``: the partition's GDS had been written again by the resume's ``make bank`` after the partition's
  sign-off run, so no run of the partition had judged that GDS.
- ``record``: with no level judged, the partition copies' power was not counted (37.9 mW against 246.3 mW), and the
  setup figure moved with the miss.

After 7c549a0, ``make bank`` wrote the partition's swap list, routed database, LEF and Liberty views byte for byte
as before and a new GDS; the partition's sign-off was run again on it (SIGNOFF PASS, 29 checks at the release bars,
``signoff_ctx_bank.log``). The top's date-stamped files after the detailed route were given new dates in their
order once more, the swap list was removed, and ``make build/ctx_cache/eco_swaps.txt`` and ``make top`` redid the
swap stage, the flat stage, the final stage and the GDS.

A ``make handoff-a`` given ``NUM_CORES=6`` by mistake wrote a new stamp for the top's detailed route, whose hash
holds the thread count, and started the detailed route again. It was stopped after ten minutes, before it wrote
any database; the stamp was written back with the hash of ``NUM_CORES=12`` and its former date, and the hand-off
views were then made with ``NUM_CORES=12``.

Revision A: sign-off and own checks
-----------------------------------

Sign-off of revision A's top (``a/signoff.log``, ``make signoff-ctx_cache``, ``signoff run --release``, flow of
7c549a0): **SIGNOFF PASS, 30 checks** (not applicable: frozen, antenna, rebuilt, faults); ``record`` passes against
``runs/signoff.csv``. Figures (timing figures are *(estimate)*, as the README defines):

- setup at SS, TT, FF: +9.7, +75.9, +117.0 ps; func hold at SS, TT, FF: +24.9, +17.9, +10.0 ps; shift hold at FF
  +8.7 ps; 34,137 endpoints timed;
- slew 295.7 ps at most (``place17238/A``, limit 320 ps); clock-pin slew 46.9 ps; port skew 20.1 ps at SS,
  24.7 ps at TT, 28.3 ps at FF;
- power at TT 247.04 mW (the top's own cells 22.2 mW; the four partition copies and the victim buffer's SRAMs
  224.8 mW); static IR drop 0.48%;
- 0 router violations; DRC passes on the 308 windows drawn; LVS passes; gate-level simulation 24 of 24; mutants
  pass (survivor 5 of the partition's list, as before);
- 42,719 placed cells, 25,873 synthesized; die 148,513 um2.

The project's own checks (``make signoff-checks``, ``a/own_checks.txt``):

- flat timing passes: setup +11.8 ps at SS, +87.6 ps at TT, +129.6 ps at FF; hold +22.4, +11.9, +5.3 ps; shift hold
  +1.7 ps at FF *(estimate)*;
- clock insertion and skew pass: core 497.5 ps and 55.6 ps at SS (limit 595 and 100 ps), register clock 475.8 ps;
- **clock-tree slew fails**: 11 tree pins over the SDC's 60 ps at SS, worst 85.3 ps at
  ``clkbuf_leaf_29_u_request_port.head_clk/A``. The request port's gated head and skid trees each drive 6 or 7
  leaf buffers from one BUFx16f, two of them about 45 um east of the rest (x 114 to 122 um against 52 to 82 um);
  and the top tap ``clktap_top_1`` drives seven mid buffers up to 55 um north of it, which read 63 to 68 ps. The
  clock ECO grows drivers only, and these are the kit's largest. The fix is a buffer for each far group in the
  top's tree script, which needs the top laid out again from its clock tree; not done here;
- SLVT share passes: 9.64% (top 22.42%, partition 5.27%; limit 32%);
- four-state reset and scan shift pass on the routed netlists (16 chains of 1,949 to 1,950 flops);
- each check fails on its bad case.

Revision A's hand-off views were built (``make handoff-a``; manifest with checksums in ``build/handoff/a``).

Revision B
----------

Built first on the top of e9d9074, revision B missed setup on the routed extraction after its timing ECO: -49.3 ps
on ``rst_n`` to ``m_axi_rready`` and -58.8 ps on ``m_axi_bready``, whose reset gates and port buffers stood at
revision A's pins on the east edge (up to 228 um from ``m_axi_rready``'s gate to its new pin), and its routing ECO
stopped with DRT-1231 on the scan enable pin of ``u_victim_buffer.u_host_master.second_data_q[121]``. 4d57c4f
re-places the tails of the host outputs driven through logic at the global route stage (26 cells of 5 outputs)
and runs the routing ECO's detailed route with revision A's clock wires held.

Built on revision A of 7c549a0 with the flow of 4d57c4f (``make rev_b``): 514 cells changed at the global route
stage; 1,205 nets routed by the detailed route and 10 by the routing ECO, each with 0 violations at its end; the
reset gates read +103.7 ps and the host outputs +6.1 ps before the timing ECO; the flow's extraction of the final
stage read setup +1.4 ps and hold +19.9 ps at SS. The change list (``b/changes.txt``, from ``make
rev_b-changes``): 265 cells added or moved against the bound of 1,273; every clock wire as at revision A; clock
arrivals within 3.4 ps at SS and 1.7 ps at FF of revision A's. The pin order check, the clock hold's fault check
and the pin order fault check pass; ``make handoff-b`` built its views.

Sign-off of revision B (``b/signoff.log``): **SIGNOFF FAIL**, 26 checks passed; failed:

- ``slack``: ``m_axi_bready`` at -2.3 ps at SS (from ``bank_rst_n_q``);
- ``electrical``: slew 325.7 ps at ``m_axi_araddr[34]`` (limit 320 ps): its port buffer stands at revision A's pin,
  152 um from its new pin and 93 um east of its own driver; the timing ECO sized it on the extraction before its
  routing ECO, which then rerouted the net;
- ``routing`` and ``drc``: 20 routing markers and 4 M5 spacing markers at five places, each between a clock wire and
  a signal wire of revision B's detailed route (end-of-line keep-out, end-of-line spacing, corner and metal
  spacing on M4 and M5): the held clock wires are special wiring during the route, with the side tracks obstructed
  but not the end-of-line and corner keep-outs around their ends;
- ``record``: 265 cells added or moved, recorded as 233.

A trial of the timing ECO that moved each failing output port's buffer between its driver and its pin, and grew
cells on long nets, took ``m_axi_bready`` to -33.7 ps on the routed extraction (each round grew the reset tree's
repeaters again, to BUFx24), so it was stopped and not kept. Not done: a timing ECO that keeps a change only when
the path gains, the port buffer's move, and keep-outs around the held clock wires' ends.

Not run or not met
------------------

- Revision B's sign-off fails as above; its own checks (``make signoff-checks-b``) were not run.
- Revision A's own clock-tree slew check fails as above.
- No run was made from a clean checkout in one go.
