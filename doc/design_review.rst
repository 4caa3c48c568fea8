Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it in
ordinary operation, at its limits, with errors and mode changes, and against its budgets. A second set of cases came
from a later reading of the plan, a third from the protocol models, and a fourth from a reading of the bank's tag
write buffer and parity injection. Each row gives the failing case, its severity, the change made, and the test or
run that covers it. Test names are runs of the top-level testbench, described in the verification manual, or
recorded runs of the flow.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A victim entry whose burst is out is hit by a miss whose fill waits for credit. The write response frees the
       entry, a new eviction takes it, and the late fill delivers the other line's data. A merge in the cycle of the
       write response was also lost.
     - serious
     - A pending hit read blocks the free, and so does a lookup hit compared in the cycle before the response. A
       merge during the burst, or in the cycle before the response, makes the entry drain again.
     - run ``test=review_victim`` (hit across the write response and merge across it, over 12 and 16 delays, with and without errors); the protocol models for the pending hit read
   * - With a one-bit slot grant registered at the bank pin, a replayed read in one bank and a read hit in another
       reached the response merge together, and a request collided with a granted operation.
     - serious
     - Slot requests and grants carry the slot kind, and a grant and a request reach the input register at the same
       edge. A bank that asked for a slot gets no request in its grant cycle, and at most one operation that returns
       a response starts per cycle.
     - assertion in the response merge that two bank responses never meet, in every bench run
   * - With miss and eviction valid/ready across registered pins, a bank saw ready two cycles late and launched
       beats with nowhere to land, or sent one twice.
     - serious
     - Requests and grants on shared OR buses, with the granted beats arriving at a fixed offset in reserved cycles.
     - run ``test=review_order`` (all four banks evicting with the victim buffer near full)
   * - With the eviction buffer full, the victim read of dirty line X was deferred. A write miss of Y to the same way
       wrote first, and the eviction carried Y's bytes as X.
     - serious
     - A way's data write waits until its old line has been read out.
     - run ``test=review_order`` (ordering with the victim buffer full and write responses held), and the protocol models
   * - Hits in flight hold miss-queue credits, so with three misses outstanding a bank took 4 requests in 5 cycles.
     - minor
     - None. The limit of 4 - k requests in five cycles is stated, and the throughput target is for hit traffic.
     - run ``test=workload``, second figure: 34.52 GB/s with misses outstanding

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A core reset in mid-burst left AXI transactions half done: the fabric took new beats as the old burst's, a
       reused ARID took old data, and a stale write response freed a new entry.
     - serious
     - ``rst_n`` is the ARESETn of the master interface, and its valid and ready outputs are low from assertion.
     - run ``test=reset_core`` (a reset in each beat of a write burst and of a refill) with the AXI4 protocol checker
   * - The reset synchronizers and the divider could not be built from scan flops: an unreset divider stays unknown,
       and a divider held by either reset stops the other domain's clock or never releases.
     - serious
     - Synchronizers and divider use flops with an asynchronous clear, outside the chains and bypassed in test
       mode. The divider is cleared only while both resets are asserted.
     - runs ``test=reset_core`` and ``test=reset_reg``; the four-state reset simulation is not written yet
   * - A flipped tag bit of a dirty line made reads miss and return stale data, wrote the line back over another
       line, or returned the wrong line on a false hit.
     - serious
     - Bad parity in any way of a set invalidates that way without writeback, returns ``rsp_error`` to a read and
       reports lost data if the way was dirty.
     - run ``test=errors`` (parity errors of clean and dirty lines, found by the line's own read and by a read and a
       write of another line of the set, and of two banks close together)
   * - An error refill under a write miss installed error data that a later eviction wrote over good memory, and a
       failed writeback was freed silently.
     - serious
     - An R error leaves the way invalid, returns ``rsp_error`` to waiting reads and drops waiting writes. Every R
       and B error is counted and captured, and raises ``s_axil_irq`` when enabled.
     - run ``test=errors`` (refill errors under a write miss and reads, write error of a drained line)
   * - A drain threshold above the reachable occupancy stopped all draining, so evictions waited for ever and
       ``req_ready`` stayed low.
     - serious
     - The threshold saturates at ``VB_DEPTH``, so a full buffer drains, and the buffer also drains while a dirty
       eviction is refused for lack of room.
     - run ``test=review_victim`` (largest drain threshold with a miss-heavy sequence), and the protocol models
   * - 130 ps of request-port slack at 400 ps left 10 ps at 520 ps, and port buffers at the revision A pins would
       need replacing.
     - minor
     - At least 150 ps of slack at 400 ps, and port buffers beside the port registers.
     - the revision B sign-off run, not made yet

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - With responses merged only at the west edge and per-bank eviction and miss buses, about 2,740 wires crossed
       the cut east of bank 0, more than the strip's usable M4 and M6 tracks.
     - serious
     - One response bus ORed in at each bank, one shared eviction bus and one shared miss bus, which give about
       1,700 wires at the busiest cut in a strip of about 118 um.
     - global routing of the placed top (runs, top placement record)
   * - The plan's storage needs about 5,200 scan flops, 61% of the planned 3,100 um2 of partition cells.
     - serious
     - The partition area is derived from the flop count, about 3,550 um2 of cells and 18,300 um2 of core at 52%,
       and the die grows to about 536 x 268 um.
     - cell area and utilization of the placed partition (runs, partition placement record)
   * - Clock trunk buffers every 60 um cost about 31 ps a stage, putting the farthest partition pin at about 330 ps
       and leaving 15 ps for skew within 595 ps.
     - serious
     - Trunk buffers about every 150 um, and insertion delay budgeted as the mean plus half the skew.
     - the flat insertion-delay and skew check, written but not yet run on a built clock tree
   * - Repeaters and port buffers add several thousand placed cells that synthesis does not count.
     - minor
     - ``VB_DEPTH`` is set from the synthesized count, and the placed count is reported beside it.
     - the target table of the README

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Read A misses and picks dirty B as its victim, but the eviction buffer is full, so B's read is deferred. Read B
       then misses with a clean victim and sends its miss message at once. Host memory returns the old line, and the
       bank then holds a stale clean copy.
     - serious
     - A miss message waits until every eviction caused by its own or an earlier miss of the bank has been sent,
       and deferred victim reads are made in miss order.
     - run ``test=review_order``, and the protocol models
   * - A full-line write miss needs no fill, so its way was not protected. A later miss in the set took that way
       and evicted the old bytes as the new line.
     - serious
     - Allocation never takes a way that any miss-queue entry refers to.
     - run ``test=review_order`` (a way whose miss-queue entry still waits), and the protocol models
   * - An asynchronously asserted reset of one domain reached synchronous-reset flops between edges, while the
       other domain sampled them over a one-period path.
     - serious
     - Reset assertion is synchronized as well as release, and the raw resets only gate port handshakes.
     - runs ``test=reset_reg`` and ``test=reset_core`` (a reset in each cycle of a transfer between the clocks); the crossings check at sign-off, not yet run
   * - An error on B freed an entry unconditionally, losing a later merge or a pending hit read.
     - serious
     - A B error is counted and captured, and the entry then follows the normal free rule.
     - run ``test=review_victim`` (write errors with a pending hit read and with a later merge), and the protocol models
   * - ``req_ready`` came from a register with a synchronous reset, so a request was accepted at the first edge
       after ``rst_n`` was asserted and then dropped.
     - serious
     - ``req_ready`` and ``rsp_valid`` are forced low by the raw ``rst_n``, and the gate is inside the port budgets.
     - run ``test=reset_core`` (a request offered at the moment of assertion)
   * - A refill failed while a read or write of its line waited in the request port's head or skid register for a
       credit of its bank (the bank's four credits held by a write of the line and two other misses). Only the
       miss-queue entries were failed, so the read entered the bank after the failure, fetched the line again and
       returned host memory's data without rsp_error, and a waiting write was applied.
     - serious
     - The port registers the master's read-error event with its line and marks the requests of that line that it
       holds. A marked write is dropped, a marked read is answered with ``rsp_error`` through a one-entry error
       register at the response output, and neither uses a credit (b97c97a). The message model holds requests in
       the port's buffer and states the rule (``FIX_PORT_HELD_FAILS``).
     - run ``test=port_held_failure``; the message model's variants ``port_held_fails`` and ``port_held_drops``
       and their cases in run ``test=review_order``

Cases found by the protocol models
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan made the miss-queue check in the input stage. Read A misses and allocates way 0, and a second read A
       one cycle behind it finds no entry there, because the first entry becomes valid only after that stage. It
       misses as a primary and takes way 1, so line A is in two ways.
     - serious
     - Every new request writes its address into its own miss-queue entry in its input stage, and the address
       compare is made there. The compare stage qualifies the match with the entry valid bits, counting the entry
       that the operation directly ahead creates.
     - runs ``test=ordering`` and ``test=random`` (back-to-back requests to one line), and the protocol models
   * - Entry A is draining, and a lookup of A hits it in the cycle in which A's write response frees it. The hit read
       then reads a freed entry, which another eviction may already hold.
     - serious
     - An entry that its write response frees is not visible to a lookup or eviction of that cycle, so the lookup
       misses and refills the line that the burst has written. A lookup hit compared in the cycle before blocks the
       free.
     - run ``test=review_victim``, and the protocol models
   * - A bank holds a clean copy of line L from a victim hit, and the burst of L's entry fails. The entry is freed.
       Reads of L return the failed burst's data from the bank copy, and once that copy is replaced, host memory's
       older data. No single value of the line can be stated.
     - minor
     - The interface manual states that after a write error each sector not written since may read as either
       value, and that the order is free.
     - run ``test=review_victim`` (either value accepted after a write error), and the protocol models

Cases found in the bank's parity injection
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A lookup that finds a bad word invalidates it in the same tag write as its own change to another way, so an
       armed flip can land on a tag write of two ways. The next lookup finds both bad words, invalidates both and
       reports only the lowest-numbered way. When that is the empty word and the other holds a dirty line, the line
       is lost with no count in ``LOST_DATA`` and no capture, and ``PARITY_ERRORS`` counts one word of two.
     - serious
     - Fixed in commit 403dad3. A lookup reports a count of clean and a count of dirty bad words, 0 to 4 each.
       ``PARITY_ERRORS`` adds both and ``LOST_DATA`` the dirty one, and the capture takes the lost line first, with
       the overflow set for every further word.
     - run ``test=parity_ways`` (a flip on a tag write of two ways), which passes on 403dad3
   * - A second arm that reaches the bank in the cycle in which the first flip is used arms a new flip. The interface
       manual says only that an arm before the use has no further effect.
     - minor
     - None in the RTL. The interface manual does not settle the case, and any change waits for a change after the
       RTL freeze.
     - run ``test=parity_ways`` (a second arm at 24 offsets around the use), which accepts either outcome in that
       cycle
   * - A flip on an invalidation, of a miss's clean victim or of a bad way cleared by a lookup, makes an empty word
       bad. Until the fill, the next lookup of the set fails a read and reports a parity error at tag 0 and the
       set, an address that names no stored line.
     - minor
     - Not made yet. The interface manual gives no line address for an empty word, and the change waits for a change
       after the RTL freeze.
     - run ``test=parity_ways`` (a flip on an invalidation, read 0 to 7 cycles behind the miss), which checks the
       error, the counters and the capture kind but not ``ERROR_ADDR``

Cases found in layout
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Synthesis merged each bit of the response and eviction buses into one wide OR at the far end, so every bank's
       whole bus crossed the strip: 2,709 nets at its middle against the plan's 1,700, and the top's detailed route
       did not converge.
     - serious
     - Each bus stage is one kit OR gate a bit (``ctx_bus_or``), one stage beside each bank (commit cc249b5), which
       gives 1,858 nets at the middle.
     - the top's routed run of d9e82f9, with 0 routing violations
   * - The plan's trunk of double width on M6 and M7 breaks the kit's rule that a width on these layers is not an
       even multiple of the minimum (M6.W.3 and M7.W.3, 20 markers).
     - serious
     - Three times the minimum width, with double spacing.
     - the top's sign-off DRC check
   * - Trunk buffers about every 150 um give 177 to 205 ps of slew at their inputs at SS, against the SDC's 60 ps on
       clock paths, and about 115 ps a segment. The plan's note that closer spacing adds delay does not hold at this
       wire resistance.
     - serious
     - A BUFx12 every 60 um on the trunk and the riser, and on every long feed to a clock gate or the divider.
     - the project's clock-tree slew check on the top
   * - Sign-off draws each partition's current at its centre. With the M7 pairs at 10.8 um, the nearest strap of a
       net lay up to 3.3 um from that point along the partition's M6 pin, and the drop there read up to 1.32%
       against the top's 1.0%.
     - minor
     - M7 pairs at the pitch that divides the partitions' pitch (11.352 um), one pair over each partition's centre.
     - the top's sign-off IR check

Second clock plan and cross-die buses
-------------------------------------

The core clock's tree missed its insertion limit and its skew limit on three routed attempts, and the cross-die
buses missed setup, so the clock structure of both levels and the bus plan were drawn again (sections Clock budget,
Clock tree and Timing budgets of the specification). The changed sections were reviewed against the requirements and
the first plan only, by working cases through them in numbers.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The balance step estimated every clock wire at a third of the plain layer's resistance, the trunk's figure.
       Bank 3's station is 402 um east of bank 0's, so the estimate and the routed layout differ by up to 56 ps
       between the partitions' pins, and a top middle buffer 130 um from its tap was underestimated by about 35 ps.
     - serious
     - Every clock wire is estimated at the resistance and capacitance per um that the routed trunk of cd0e6c5
       read on its extraction (13.7 ohm/um, 0.137 fF/um), and trunk stations stand about 68 um apart. A reading of
       17 to 22 ps a station on the rebuilt top came from an extraction read under other net names; read correctly,
       the routed stations took 26 to 33 ps of wire and up to 102 ps of slew, since the router had taken each
       through 216 um of M6 and M7 (next row). With the trunk out of the bus band, the routed wire follows the
       estimate's length, and a clock ECO after the detailed route brings each group of the tree to one target on
       the layout's extraction.
     - the flat insertion and skew check (478.8 ps and 48.9 ps at SS on the top of f06ef3f,
       ``runs/ctx_cache_trunk55/record.rst``)
   * - A trunk 4 um under the partitions' pins shares the band where every bus to the pins runs (80 to 100% of
       the tracks used at global route), and the router detours it: a 70 um station was routed through 216 um.
     - serious
     - The trunk runs 65 um below the pins (y 55 um), clear of the victim SRAMs; each partition's tap drives a 65 um
       riser. Each station's global-route guides then hold 1.17 to 1.58 times its extent.
     - the global route's guides and the clock ECO's report (``reports/clock_eco.txt``)
   * - The delay that brings the top's registers to the partitions' (about 300 ps of delay buffers below each tap)
       lies on branches that part at the trunk, so the SDC's 5% derates charge it on every path between a partition
       and the top: on the response merge's bus the capture clock comes 62.6 ps earlier under the early derate
       than late, with 9.3 ps of common path credited.
     - serious
     - Not changed in the tree: the derate stays on the parted delay. The data paths between the partitions and
       the top take the time back instead (next row). A common feed of the top's taps, which would part less of the
       clock path, needs the tree built again from the clock tree stage, and was not tried.
     - sign-off setup at SS
   * - The timing ECO's resizer stopped at its worst endpoint, a partition input, and left the rest of the misses
       as they were: the responses of banks 2 and 3 crossed to the response merge through BUFx2 and BUFx4 repeaters
       and OR stages of the slower flavours driving 20 to 31 fF of wire, 821 ps from bank 3's pin to the register
       (-75.9 ps at SS on the top of f06ef3f).
     - serious
     - In the timing ECO's setup session every data cell on a path under 15 ps takes SLVT and, on a net longer than
       25 um, a larger size of its function; pins over 295 ps behind a driver that can grow no more get a repeater
       half way. On the clock ECO database of the rebuilt top the session left setup at -3.3 ps on the flow's
       extraction, on one endpoint that sign-off does not time (``scan_en`` into bank 3, held at 0 in func), with
       2,179 cells changed.
     - sign-off setup at SS (+2.6 ps on the top of ``runs/ctx_cache_eco2/record.rst``); the timing ECO's log
   * - The timing ECO's own buffers and repeaters have no parasitics in its sessions, and its routing ECO routes
       again the nets of every cell that it lists, resized, moved or only swapped in flavour (4,287 cells): a path
       that the setup session read at +27.7 ps read -218.8 ps on the new extraction, behind a BUFx2 of the slew
       repair that drove 37.9 fF.
     - serious
     - A second timing ECO round on the routed layout's new extraction, with its own routing ECO, ahead of the swap
       stage: setup at SS came to -2.3 ps on the flow's reading (the flow-only ``scan_en`` endpoint) and +2.6 ps at
       sign-off. Open: a cell that only changes flavour keeps its footprint and pins and need not be routed again,
       and the slew repair's buffers should start strong; neither is in the stages yet.
     - sign-off setup at SS
   * - Behind the 64 um riser from its tap, bank 2's two root buffers read 68.9 and 70.0 ps of slew at SS, over the
       SDC's 60 ps, and bank 3's 58.4 ps; the forwarded clock's BUFx2 port buffer drove ``reg_clk_out`` at 70.5 ps.
     - medium
     - A BUFx16f at the pin end of each partition's riser, put in by the clock ECO and charged in its balance; the
       drivers of clock-tree pins over 55 ps take larger SLVT buffers; the port buffer takes a BUFx6f.
     - the flat clock-tree slew check (58.4 ps at most at SS, no pin over, on the top of
       ``runs/ctx_cache_eco2/record.rst``)
   * - OpenSTA gives no clock to registers behind a clock gate whose test enable is held at 1, so the flow's shift
       sessions, which read the shift SDC's case on ``scan_en``, left every gated register's scan input untimed:
       sign-off read -27.1 ps at FF into ``u_request_port.head_fields_q[134]/SI`` where the flow read no path.
     - serious
     - The timing ECO's shift sessions leave ``scan_en`` free, so that those registers are clocked; the FF shift
       session then read -27.7 ps at that pin and repaired it. Hold at an output port, which the sessions had left,
       is repaired at the input of the port's own buffer (``s_axil_rdata`` in shift at FF, up to -14.2 ps).
     - sign-off hold in shift at FF (+5.2 ps on the top of ``runs/ctx_cache_eco2/record.rst``)
   * - The clock ECO listed each delay buffer under the name that it asked for, but the resizer appends a number
       (``clkeco_0`` became ``clkeco_030015``), so the routing ECO stopped on a cell that it could not find. No run
       before had added a buffer.
     - minor
     - The list takes the name of the instance that the resizer returns.
     - the routing ECO, which stops on a listed cell that is not in the database
   * - The trunk's rule of three times the minimum width is not in the width table of M6 and M7 (0.032, 0.160,
       0.288 um and up), and double spacing (0.064 um) is under the table's 0.072 um for wide wires.
     - serious
     - Double spacing at the minimum width. Sign-off's extraction credits no width (the routed trunk of cd0e6c5
       read 13.7 ohm/um at three times the minimum width), and five times the minimum width overflowed the global
       route beside the partitions.
     - the top's sign-off DRC check
   * - Nothing balanced the branches below one tap or root. A middle buffer beside a top tap and one at the far
       side of the strip differ by about 50 ps on the plain layer, and the partition's branches spread its sinks
       over 59 ps at SS on its placement.
     - medium
     - The taps' nets are wide (see the first row). In the partition every group of sinks (each free middle
       buffer's registers, each gate's registers, each SRAM) is brought to the latest group by delay buffers.
     - the partition's tree report and the flat skew check
   * - The budget table bounded the offset between the levels but no spread within a level, so every line could
       pass with 105 ps of skew.
     - medium
     - Spreads of each level are budgeted so that they close within 80 ps (Clock budget).
     - the flat skew check
   * - The balance is made at SS only. From SS to FF the divider's register speeds up by 1.81 times and SLVT
       buffers by about 1.55, so a register clock balanced at SS leads the core's at FF by 17 to 52 ps, which is
       hold on the crossing.
     - medium
     - The top's delay buffers and the builder's buffers are SLVT, like the trunk's, and the register clock's
       balance is measured at FF too before routing; hold at FF is repaired in its own session.
     - the flat insertion check per domain at FF, and sign-off hold at FF

Revision B on the routed top
----------------------------

Cases found while taking revision B through its detailed route and sign-off on revision A's signed-off layout (the
specification's section Revision B's stages).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - With the pins moved and nothing else, ``m_axi_arready``'s port net ran 154 um from the south edge to its
       BUFx12f at the east edge, driven by the SDC's BUFx2: 34 fF and 226 ps of slew on the routed layout, and
       -61.5 ps of setup on 40 endpoints, where the global route's estimate read +1.3 ps.
     - serious
     - A host input's port buffer moves to the core row nearest its pin at the pin move (4 buffers).
     - revision B's port timing reports and its sign-off slack check
   * - Revision A's hold repair had put an HB4xp67 delay cell on 268 of the 274 host input nets. Moved to the pins
       with the port buffers on a trial, each drove the long wire, and the host inputs read -383.4 ps.
     - serious
     - The delay cells stay beside their registers. Two of them, 158 um from their pins at the end of the input
       driver, read 324.0 and 351.8 ps of slew at sign-off; the timing ECO moves each half way to its pin.
     - revision B's sign-off electrical check
   * - Nine host output ports read up to 379.9 ps of slew at sign-off: their BUFx2 port buffers stayed at the east
       edge and drove about 148 um to the south edge. The flow's sessions missed them, because the timer's property
       ``slew_max`` of an output port reads lower than its slew check (319.3 against 379.9 ps on ``m_axi_arid[3]``).
     - serious
     - Revision B's timing ECO reads output ports' slews from the timer's slew check report and sizes their drivers
       until they are under 300 ps.
     - revision B's sign-off electrical check
   * - The global route stage's port repair gave its 5 ps margin to the timer in seconds where the timer reads
       picoseconds, so only the cells of failing paths were free to change.
     - minor
     - The timing ECO after the detailed route takes its 15 ps margin in picoseconds and closes what the repair
       left (one endpoint at -0.1 ps, to +15.6 ps). The global route stage takes its margin in picoseconds too
       from 90206aa; the release run is the first build with it, and its global route stage freed 896 cells
       (862 before) and left the same figures after repair (host inputs -1.6 ps, host outputs -4.5 ps on the
       estimate).
     - revision B's port timing reports
   * - The detailed route of revision B rerouted four clock leaf nets where the new nets crossed them (each within
       1.3 um of its former length), and the new host nets run beside clock wires. Clock arrivals of revision B
       differ from revision A's by up to 5.9 ps at SS and 3.4 ps at FF, where two extractions of revision A agree
       exactly.
     - medium
     - Reduced, still open. From bea4f19 the detailed route holds every clock net as special wiring, with the free
       stretches of the two tracks beside its wires on M4 to M7 obstructed, and checks each clock wire and cell
       against revision A's database after the route (``flow/scripts/rev_b_clock_hold.py``). On the same revision
       A: all 1,328 clock wires kept through the route; arrivals within 2.6 ps at SS and 1.6 ps at FF (772 pins
       over 1 ps, 16 over 2 ps, against 1,731 and 1,558). What remains: the unheld routing ECO after the timing ECO
       rerouted one leaf net, and new wires run beside the leaf nets' M2 and M3 stretches. Keep-outs on M2 and M3
       made the router stop on a pin without an access point (DRT-1231); holding the routing ECO fails its
       placement check on the cells under special wires (DPL-0010). Row ``revision_b_clock_arrivals`` of
       ``signoff/pending``.
     - the change list (``runs/ctx_cache_b/changes.txt``) of ``runs/ctx_cache_b_hold/record.rst``
   * - Holding routed nets as special wiring through a detailed route meets three faults of the OpenROAD build
       here, each seen on a trial: the global router stops (signal 11 in ``mergeSegments``) on a special net that
       keeps its guides; the router's writer stops (signal 11 in ``dbITerm::setAccessPoint``) on special nets'
       pins once a new pin access has destroyed their access points; and the writer destroys every routed wire
       that is not FIXED, a special net's too, so that the held wires would be lost without any error.
     - serious
     - Fixed in the hold stage (bea4f19): guides kept in the hold's record, the held pins' preferred access points
       cleared, the routed wires detached and attached again by their ids; the release check compares every held
       wire with revision A's, and ``make check-clock-hold-faults`` shows it failing on injected faults. The
       routing ECO of revision A's flow holds wide-rule nets the same way but found none to hold on the present
       top, so it never met these faults.
     - ``runs/ctx_cache_b_hold/record.rst``
   * - Revision A's own flow has the same blind spot for output ports: its timing ECO scans input pins for slew and
       never output ports. Its sign-off passed, since its output port nets are short.
     - minor
     - Open for revision A's flow.
     - revision A's sign-off electrical check
   * - Flat timing misses at SS on five paths from the request port into bank 3's input registers (-14.2 ps at
       revision A), where sign-off, timing the partition through its Liberty view, reads +2.6 ps or better. Read on
       the flat netlist of revision A: the same path reads +69.5 ps with the derates set to 1.0, so the 5% derates
       cost it 83.7 ps, about 15 ps of them on the partition's own clock and data paths (its 150 ps from the pin
       through two hold buffers and the input buffer, and its 142 ps of clock from its pin to the register),
       which the partition's Liberty view does not carry. The top's part of the path runs through BUFx3 to BUFx16f
       repeaters of the L and R flavours, which the timing ECO left as they were, since on the view the path had
       more than its 15 ps margin.
     - serious
     - Fixed for revision A by a flat threshold-voltage stage ahead of the final stage (262ec8d, a36d0ef): the flat
       hierarchy is timed one corner and mode a session, every top cell of the L or R flavour on a path under
       20 ps at SS takes the SLVT cell of its size (same footprint, no wire moved), and sessions at FF and TT in
       both modes reject a swap that leaves under 10 ps of hold. On the layout of 4204d42: 1,726 swaps, none
       rejected; flat setup at SS from -14.2 to +11.8 ps (the worst now inside the partitions), flat hold at FF
       +5.3 ps as before, sign-off setup at SS from +2.6 to +23.4 ps. Revision B's flow runs the same stage: in the
       release run it swapped 162 cells of revision B, whose flat setup at SS reads +11.8 ps.
     - the project's flat timing check on ``runs/ctx_cache_flat/record.rst`` and on the release run
       (``runs/release/record.rst``)

Layout on the RTL that fails requests held at the request port
---------------------------------------------------------------

Cases found while laying out revision A and revision B again on the RTL of b97c97a (run record *Revision A on the
RTL that fails requests held at the request port*).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The swap stage took no cell at an endpoint with paths in more than one group: an output port ends a
       register's path and the max delay of its reset gate. It left ``m_axi_bready`` and four other host outputs
       as they were, and sign-off read ``m_axi_bready`` at -5.8 ps from a scan flop of the L flavour.
     - serious
     - The stage repairs the worst of the endpoint's paths (7c549a0); ``bank_rst_n_q`` took the SLVT flavour and
       sign-off reads setup +9.7 ps.
     - revision A's sign-off slack check
   * - At revision B the reset gates and port buffers of four host outputs stayed beside revision A's pins on the
       east edge, and their paths ran there and back to the new pins on the south edge (-49.3 ps on ``rst_n`` to
       ``m_axi_rready`` after the timing ECO).
     - serious
     - The global route stage re-places the tails of the host outputs driven through logic at the mean of each
       cell's drivers and loads (4d57c4f): the reset gates read +103.7 ps on the routed extraction.
     - revision B's port timing reports
   * - Revision B's routing ECO, run whole on revision B's database, stopped twice with DRT-1231 on a flop's scan
       enable pin.
     - serious
     - Its detailed route runs with revision A's clock wires held, as revision B's own does (4d57c4f): 10 nets
       routed, 0 violations.
     - ``make rev_b``
   * - The held clock wires are special wiring through revision B's detailed route, with the free tracks beside
       them obstructed but not the end-of-line and corner keep-outs around their ends. The router reported 0
       violations, and sign-off found 20 routing and 4 DRC spacing markers between clock wires and new signal
       wires on M4 and M5 at five places.
     - serious
     - The hold obstructs three pitches beyond each end of every held shape on M4 to M7, via landings included,
       on its track and the next on each side; after each released route the router's checker runs over the die,
       and a net of revision B that a marker pairs with a clock wire is routed again with the wires held (4d51188).
       On the next build one net was rerouted once, and sign-off reads 0 routing and 0 DRC markers.
     - revision B's sign-off routing and drc checks; ``make check-clock-rip-faults``
   * - Revision B's timing ECO sizes a port buffer on the extraction before its routing ECO, which then reroutes
       the port net: ``m_axi_araddr[34]``, whose buffer stands 152 um from its new pin and 93 um east of its
       driver, read 325.7 ps of slew at sign-off. ``m_axi_bready`` misses by 2.3 ps, and a trial that grew the
       reset tree's repeaters every round took it to -33.7 ps.
     - serious
     - The global route stage moves a host output's port buffer that stands more than 20 um off the way from its
       driver to its pin to the mean of the two (87 outputs), and routes the nets of port paths under 20 ps that
       span more than 40 um with the clock layer range (13 nets, off M2 and M3); sign-off reads the worst slew
       297.5 ps and ``m_axi_bready`` +7.5 ps (4d51188). A sizing kept only where its path gains was not needed
       and was not written.
     - revision B's sign-off electrical and slack checks
   * - The request port's gated head and skid trees each drive their leaf buffers from one BUFx16f, two leaves
       about 45 um east of the rest, and one top tap drives seven mid buffers up to 55 um north of it: 11 tree
       pins over the SDC's 60 ps at SS, 85.3 ps at worst. The clock ECO only grows drivers, and these are the
       kit's largest.
     - medium
     - Fixed on revision A by 37525cb: the clock ECO splits a clock net whose pin over its guard lies more than 40 um
       from its driver, moving the far loads to a new BUFx16f (59.2 ps at SS, no pin over; also when built from an
       empty build folder on the flow of 0b14f3b). Open on revision B, whose detailed route on that revision A did
       not finish (``signoff/pending``, row ``clock_tree_slew_flat``).
     - the project's flat clock-tree slew check
   * - Built from an empty build folder, revision A's first routing ECO stopped in its second iteration with
       DRT-1231 on the SI pin of a flop whose cell, net and wires the ECO had not changed. A repair iteration maps
       each end of a kept wire that lies on a pin shape inside its window to that pin and stops if none of the
       pin's access points lies in the window; every stop of this flow was on a pin of SDFHx1 with a shape on M2.
       Routing the ECO's detailed route in a session of its own, with or without the stored pin access, stopped
       at the same pin.
     - serious
     - Each routing ECO's detailed route, and revision B's, runs again while it stops with DRT-1231, with the
       stopping net's wires taken and its guides kept; a held net is never taken, and a repeated pin, another
       error or more than eight stops fail the stage (0b14f3b). In the next build from an empty build folder no
       routing ECO stopped, so the retry has not yet met a real stop.
     - ``make check-route-retry``; the routing ECOs' logs (``route retry:`` lines)
