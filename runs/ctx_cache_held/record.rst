Revision A on the RTL that fails requests held at the request port
===================================================================

This run lays out revision A again after the RTL change of b97c97a, in which the request port fails the requests
that it holds when their line's refill fails (specification, section Responses; interface manual, section Order on
one line). The partition's RTL did not change. The build folder started empty, and the run is the main build's
``make -j2 NUM_CORES=12 BANK_CORES=6`` of the phases of ``make signoff``. It stopped twice on faults of the flow,
each fixed by a commit of its own, and was started again after each, redoing the stage that had failed and the
stages after it. It has not yet reached the top's final stage.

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

The misses left on the flow's view are ``m_axi_bready`` (-60.9 ps, against revision B's port margin), the flow-only
scan enable into bank 3 (-54.4 ps) and the enable of the request port's skid clock gate (-4.8 ps). The last is
the path from ``u_steering.response_any_q`` through the steering's request valid and ``pop`` into the skid load,
ten stages, to a clock gate whose clock arrives 187 ps before the launching register's; the mend added one input
to that request valid and one to ``pop``. Whether sign-off's constraints see it is not yet known.

The swap stage then stopped twice before its first trial: first with STA-2201 on a lookup that c481137 made exact
(that cause was inferred wrongly), then, as read from the error's trace, on an endpoint to which no path was found,
which e9d9074 now skips. Its change to the shared ``eco.tcl`` made ``make`` redo the partition's last stages, whose
routed database came out byte-identical to the signed-off one (``cmp`` against ``build/signoff/ctx_bank/layout``),
and the top's hash-stamped stages did not rerun. The top's date-stamped stages after the detailed route were then
given new dates in their order, but the partition's clock insertion report, which the clock ECO reads, was written
again after that, so the resumed run redoes the top from its clock ECO onwards.

Not run or not met
------------------

- The top's swap stage, flat stage, final stage and GDS, the top's sign-off run at the release bars, its own checks
  and hand-off views: not yet run on b97c97a.
- Revision B on the new revision A, its sign-off, own checks and change list: not yet run.
- No run was made from a clean checkout in one go.
