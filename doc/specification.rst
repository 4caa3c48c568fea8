Connection-context cache specification
======================================

The connection-context cache holds the per-connection state of one packet-processing cluster of the DPU. State lives
in host memory as 64-byte lines. The cache has four banks of 16 KiB, interleaved by line, behind one request port.
Dirty lines leave a bank through a write-combining victim buffer, which serves them back to the banks on a later miss
and writes them to host memory over an AXI4 master. Control, statistics and error capture are read over AXI4-Lite on
a register clock of half the core frequency.

The design is built in ASAP7 at 1.0 GHz in two levels, the top ``ctx_cache`` and the bank partition ``ctx_bank``,
which is hardened once and placed four times (``u_bank0`` to ``u_bank3``, west to east). Bank ``b`` holds the lines
whose address modulo 4 is ``b``. The behaviour seen at the ports and registers is given in the interface manual, and
the ordering rules of the miss path were checked in the protocol models before the RTL was written.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``VB_DEPTH``
     - 16 (accepted 16 to 64)
     - victim buffer entries, set from the first synthesis (section Cell counts)
   * - ``MQ_DEPTH``
     - 4
     - miss-queue entries per bank, equal to the request credits of a bank
   * - ``FILL_CREDITS``
     - 2
     - fill beats that a bank can buffer

``MQ_DEPTH`` must not exceed the number of ways of a set (4). Section Way choice explains why a miss then always
finds a way.

Addressing
----------

A line address has 30 bits. Bits [1:0] select the bank, bits [7:2] the set and bits [29:8] are the 22-bit tag. Inside
a bank the line address is 28 bits, ``{tag, set}``. The host byte address is ``{line_address, 6'b0}``. Sector ``s`` of
a line is bytes ``16*s`` to ``16*s+15`` and is carried on bits ``[128*s +: 128]`` of every 512-bit bus. A 256-bit beat
``k`` carries sectors ``2k`` and ``2k+1``, the lower sector on bits [127:0].

A tag word is 28 bits, ``{parity, dirty[3:0], valid, tag[21:0]}``. Bit 27 is the even parity over bits [26:0], so
that the XOR of all 28 bits of a good word is 0. A cleared set holds zero words, which have good parity.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - module
     - level
     - function
   * - ``ctx_cache``
     - top
     - the top level, with the wiring, the scan ports and the OR merge of the eviction and miss buses
       (``ctx_cache_bus_merge``)
   * - ``ctx_clock_reset``
     - top
     - divide-by-two register clock, reset synchronizers, test bypass
   * - ``ctx_request_port``
     - top
     - two-entry skid buffer, with ``req_ready`` from a register gated by the raw ``rst_n``
   * - ``ctx_steering``
     - top
     - request credits, slot grants, request bus to the banks
   * - ``ctx_response_merge``
     - top
     - OR of the four bank response buses and the response output register
   * - ``ctx_bus_or``
     - top
     - one OR stage of a merged bus, built of kit OR gates so that synthesis keeps one stage beside each bank
   * - ``ctx_victim_buffer``
     - top
     - victim tags, one-cycle lookup, allocation and merge, hit reads, fill bus, eviction and miss grants
   * - ``ctx_write_combiner``
     - top
     - drain queue, write IDs and AXI4 write bursts
   * - ``ctx_host_master``
     - top
     - AXI4 read channel, refill queue, R beats to the fill bus
   * - ``ctx_cache_event_pipeline``
     - top
     - one register stage for the events of the banks and the victim buffer
   * - ``ctx_counters``
     - top
     - event counters on the core clock
   * - ``ctx_register_block``
     - top
     - AXI4-Lite slave on the register clock, configuration, error capture, parity injection, interrupt
   * - ``ctx_bank``
     - partition
     - one bank with its pipeline, tag and data macros, LRU, miss queue, tag write buffer, eviction and fill buffers
   * - ``ctx_sram_64x28``, ``ctx_sram_256x128``, ``ctx_sram_64x256``
     - both
     - SRAM wrappers around fakeram7_64x28, fakeram_256x128 and fakeram7_64x256
   * - ``ctx_clock_gate``
     - both
     - clock gate wrapper around ICGx1_ASAP7_75t_L (enable ``ENA``, test enable ``SE`` tied to ``scan_en``)
   * - ``ctx_clock_mux``
     - top
     - clock multiplexer wrapper for the test bypass of the register clock
   * - ``ctx_sync``
     - top
     - synchronizer wrapper, a chain of non-scan flops

The package ``ctx_pkg`` holds the shared widths, codes and types, and ``ctx_bank_pkg`` those of the bank pipeline.
Every other unit may be split into further modules, one module per file, named ``ctx_<unit>_<part>``.

SRAM behaviour
~~~~~~~~~~~~~~

Each macro has the pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``. On a rising edge with
``ce_in`` high, a write (``we_in`` high) stores ``wd_in`` at ``addr_in``, and a read (``we_in`` low) loads the word at
``addr_in`` into ``rd_out``. ``rd_out`` is valid after the edge and holds until the next read. The design uses
``rd_out`` only in the cycle after its read, and never reads and writes one macro in the same cycle. The behavioural
models are in ``macros/``. They replace the kit's empty stubs and its model of fakeram_256x128, which ORs the new word
into the old one.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``core_clk``
     - port ``clk``
     - 1.0 ns
     - ``func``
   * - ``reg_clk``
     - divide-by-two of ``clk``, defined on the clock buffer after the divider register
     - 2.0 ns
     - ``func``
   * - ``reg_clk_out``
     - ``reg_clk`` forwarded on port ``reg_clk_out``
     - 2.0 ns
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - ``shift``

A rising edge of ``reg_clk`` coincides with every second rising edge of ``core_clk``. Paths between the two clocks are
ordinary synchronous paths of one core period, and no signal between them is synchronized.

Each reset port passes a reset synchronizer of its own domain (``ctx_sync``), made of three non-scan flops with an
asynchronous clear. Its output is asserted at once and released on the third edge. Two further non-scan flops of that
domain retime the assertion too, and their output resets the domain's flops, which have synchronous resets. A domain
therefore sees its reset change only at its own clock edge, and a domain that is not in reset never samples a flop
that changes between edges. The raw reset ports are used only to force the handshake outputs of their domain low from
the moment of assertion. For ``rst_n`` these are ``req_ready``, ``rsp_valid`` and the AXI4 valid and ready outputs.
For ``reg_rst_n`` they are the AXI4-Lite valid and ready outputs and ``s_axil_irq``, which also stay low until the
synchronized register reset has been released.

The divider is a flop that toggles on every ``clk`` edge. It has an asynchronous clear, driven while both resets are
asserted as seen through two synchronizers on ``clk`` (the core reset synchronizer and a second one for
``reg_rst_n``), so that a reset of one domain alone never stops the register clock. The two retiming flops of the
register reset are cleared with the divider, so the register domain starts in reset at the first edge of its
restarted clock. In mode ``shift`` (``test_mode`` high) a clock multiplexer gives the register domain ``clk`` in place
of the divided clock, and the raw reset ports replace the synchronized resets, so every flop shifts on one clock. The
synchronizers and the divider are outside the scan chains.

``rst_n`` resets the core domain, that is the banks, steering, victim buffer, write combiner, host master and
counters. Each bank receives the synchronized reset through one registered stage of the top and registers it again at
its pin. After the release every bank clears its 64 tag sets and LRU bits, then returns its request and fill credits,
and ``req_ready`` rises once every bank has returned its first credit. Counted from the first ``clk`` edge after the
release of ``rst_n``, that takes 3 edges of the synchronizer, 2 of the retiming flops, 2 of the bank reset stages, 64
of the clear and 3 for the credit to reach the steering and raise ``req_ready``, so the first request is accepted at
about the 74th edge. The RTL's assertions judge only after the core domain has seen its reset at three edges, as
recorded by a flag that starts at 0 from its declaration, so that a random power-up state of the retiming flops cannot
start them early. ``reg_rst_n`` resets the register block alone. The minimum lengths and the behaviour seen by the
other domain are stated in the interface manual, section Resets.

Pipeline
--------

A bank runs one operation per cycle and never stalls after its input register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
     - work ahead of it
   * - 0
     - request port register
     - top, west edge
     - acceptance
   * - 1
     - bank input register
     - bank, south edge
     - steering, cross-die wires
   * - 2
     - tag macro inputs
     - bank
     - operation select, tag read or write, miss-queue index and address compare, forwarding from the tag write buffer
       and from the operation two ahead
   * - 3
     - data macro inputs
     - bank
     - tag compare, parity check, forwarding from the operation directly ahead, miss-queue match, way choice, write
       enables
   * - 4
     - line register and the bank's output registers
     - bank, south edge
     - data macro read, state update
   * - 5
     - response output register
     - top, west edge
     - cross-die wires, OR merge

A read hit accepted at edge 0 is on the response port from edge 5 and is sampled by the requester at edge 6.

Forwarding
~~~~~~~~~~

Every state change of an operation (tag words, LRU bits, miss-queue entries, eviction buffer) is made in the cycle
after its data macro access, between edges 3 and 4 of that operation. When a lookup reads its tags, the two
operations ahead of it have not yet made their changes, and the bank forwards them as follows.

- A changed tag word waits in the tag write buffer until an internal slot writes it into the tag macro at edge 2 of
  that tag write. The input stage takes every word of the set that the buffer holds and every word that the
  operation two ahead changes in that cycle. The compare stage takes the words that the operation directly ahead
  changes. A tag word is therefore forwarded until the edge at which it is written into the macro.
- The LRU bits are read in the input stage with the update of the operation two ahead, and the compare stage takes
  the update of the operation directly ahead.
- The ways barred by miss-queue entries are gathered in the input stage with the allocation of the operation two
  ahead, and the compare stage adds the allocation of the operation directly ahead.

The tag write buffer has one slot per miss-queue index. A change to a set that already has a waiting slot joins that
slot, so a set has at most one slot and one tag write carries every way that changed.

Miss-queue match
~~~~~~~~~~~~~~~~

A new request is given a miss-queue index in its input stage, the lowest index that no entry, tag write slot or
earlier request holds, and its address, mask, ID and write data are written into that entry at edge 2, whether or not
it will need the entry. The input stage compares the request's line address with the address of every entry, valid or
not. The compare stage qualifies each match with the entry's valid bit, and it counts as valid the entry that the
operation directly ahead creates in that cycle. The line match is therefore complete in the compare stage. A request
directly behind a miss of the same line (read or write, back to back) is a secondary miss of that entry, although the
entry becomes valid only at the edge after the request's compare.

Bank interface
--------------

Every bank port is registered next to its pin, inputs and outputs alike. Times are edges at the bank. An input is
"captured at edge t" when the bank's input register takes it at edge t, and an output is "driven from edge t" when the
bank's output register changes at edge t. The top connects bank ports only flop to flop, with no logic between a bank
output and a bank input in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the synchronous active-low reset from the top
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan, with ``scan_en`` also the test enable of the bank's clock gates
   * - ``req_valid``
     - in
     - a request for this bank (the other request fields are shared by all banks)
   * - ``req_write``, ``req_addr[27:0]``, ``req_mask[3:0]``, ``req_id[5:0]``, ``req_wdata[511:0]``
     - in
     - the request, with ``req_addr`` the bank line address
   * - ``req_credit``
     - out
     - one-cycle pulse returning one request credit
   * - ``slot_req[1:0]``
     - out
     - a request for one slot of the given kind
   * - ``slot_grant[1:0]``
     - in
     - the answer to the slot request made two edges earlier
   * - ``rsp_valid``, ``rsp_id[5:0]``, ``rsp_data[511:0]``, ``rsp_error``
     - out
     - a read response, all zero while ``rsp_valid`` is low
   * - ``miss_req``
     - out
     - a miss message waits to be sent
   * - ``miss_grant``
     - in
     - the victim buffer lets this bank send one miss message
   * - ``miss_valid``, ``miss_addr[27:0]``, ``miss_slot[1:0]``
     - out
     - the miss message, all zero while ``miss_valid`` is low
   * - ``evict_req``
     - out
     - an eviction waits to be sent
   * - ``evict_grant``
     - in
     - the victim buffer lets this bank send one eviction
   * - ``evict_valid``, ``evict_addr[27:0]``, ``evict_mask[3:0]``, ``evict_beat``, ``evict_data[255:0]``
     - out
     - an eviction beat, all zero while ``evict_valid`` is low
   * - ``fill_credit``
     - out
     - one-cycle pulse returning one fill credit
   * - ``fill_valid``
     - in
     - a fill beat for this bank (the other fill fields are shared by all banks)
   * - ``fill_slot[1:0]``, ``fill_beat``, ``fill_error``, ``fill_data[255:0]``
     - in
     - the fill beat, with ``fill_slot`` the miss-queue entry of the primary miss
   * - ``inject_parity``
     - in
     - one-cycle pulse that makes the bank's next tag write store inverted parity
   * - ``event_read_hit``, ``event_read_miss``, ``event_write_hit``, ``event_write_miss``,
       ``event_dirty_evict``
     - out
     - one-cycle pulses, one per event
   * - ``event_parity_error[2:0]``, ``event_lost_data[2:0]``
     - out
     - for one cycle, the number of clean and of dirty tag words with bad parity that a lookup found (0 to 4
       each), else zero
   * - ``event_addr[27:0]``
     - out
     - bank line address of a parity error or lost line, valid while either count is not zero, else zero

``evict_mask`` carries the dirty bits of the evicted line. The top registers it with the other eviction fields but
does not use it, because the victim buffer keeps no dirty mask (section Victim buffer).

Slot kinds are ``2'd0`` none, ``2'd1`` internal and ``2'd2`` response. An internal slot carries an operation that
returns no response (a tag write, a fill beat, a deferred victim read or a write of miss-queue write data). A response
slot carries the replay of a waiting read, or the error response of a read whose fill failed. Kind ``2'd3`` is never
used.

Requests and credits
~~~~~~~~~~~~~~~~~~~~

After reset the top holds no credit for any bank. Once its tag sets are clear, a bank pulses ``req_credit`` once for
each of its ``MQ_DEPTH`` request credits and ``fill_credit`` once for each fill credit. The top sends a request to a
bank only while it holds a request credit for that bank, and each request uses one. A credit pulse driven from edge
``m`` may pay for a request that the bank captures at edge ``m+2`` or later.

A request credit stands for the miss-queue index that the request holds (section Miss-queue match). The bank returns
it when the request gives up its index. A hit that changes no tag word gives it up in its data cycle, so the credit of
a request captured at edge ``t`` is driven from edge ``t+3``. A hit that changes a tag word gives it up once the word
has been written into the macro or has joined the waiting slot of another index. A request that takes a miss-queue
entry gives it up when the entry is freed. A credit therefore goes round in five cycles, and a bank with ``k`` entries
in use takes at most ``4 - k`` requests in any five cycles.

Slots
~~~~~

A bank asks for at most one slot per cycle. ``slot_req`` driven from edge ``n`` asks for one slot of that kind.
``slot_grant`` captured at edge ``n+2`` answers it, with the same kind (granted) or zero (refused). A refused request
is withdrawn, and the bank asks again. The granted operation enters the bank's pipeline exactly as a request captured
at edge ``n+2`` would. The bank chooses the operation of an internal slot when the grant arrives, in this order: a tag
write, a fill beat, a deferred victim read, a write of miss-queue write data. When it has work of both kinds, it asks
for the two kinds in turn.

The top grants every internal slot, because bank operations come before new requests. It grants at most one response
slot per cycle, round robin over the banks, and refuses the others. The top guarantees the following:

- When a bank asked for a slot two edges before edge ``t``, its ``req_valid`` is low at edge ``t``, whether the slot
  was granted or refused.
- At every edge, at most one bank in total captures either a read request or a response-kind grant. No read is sent
  to any bank in a cycle in which a response slot is granted, so bank responses never meet on the response bus.
- A grant is never given without a request two edges earlier.

Responses
~~~~~~~~~

A read request or response-kind slot captured at edge ``t`` drives its response from edge ``t+3`` for one cycle,
unless the read misses, in which case the bank drives nothing at ``t+3`` and responds later through a response slot.
The top ORs the four response buses and registers the result at edge ``t+4``, at the west edge. ``rsp_valid`` on the
port is that register ANDed with the raw ``rst_n``.

The request port fails the requests that it still holds for a line whose refill fails. At the edge after the
refill's first beat with an error leaves the host master's read buffer, the port registers the master's read error
event (the event that steps ``READ_ERRORS``), and at the next edge it marks every request of that line (the same bank
and bank line address) in its head and skid registers. A marked request is sent to no bank and uses no request
credit. A marked write is dropped at the port and counted as a write miss. A marked read is answered through a
one-entry error register at the response output register, with ``rsp_error`` 1, zero data and its own ``req_id``, in
a cycle in which no bank response reaches that register, and is counted as a read miss. A request of the line that
has already left the port needs no mark. The request path into the bank's pipeline takes 2 cycles and the fill path
from the read buffer at least 7, so such a request reaches the miss queue ahead of the failed refill's last beat,
waits on the refill and fails there (section Errors in the bank).

Miss messages and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``miss_req`` is high while the oldest miss message of the bank may be sent. A ``miss_grant`` captured at edge ``g``
makes the bank drive one message from edge ``g+1`` for one cycle. ``miss_req`` driven from edge ``g+1`` already
accounts for that message. A grant that finds nothing to send is ignored, and ``miss_valid`` stays low.

``evict_req`` is high while an eviction waits in the bank's eviction buffer, which holds one line. An ``evict_grant``
captured at edge ``g`` makes the bank drive beat 0 (sectors 0 and 1) from edge ``g+1`` and beat 1 (sectors 2 and 3)
from edge ``g+2``, both with the same ``evict_addr`` and ``evict_mask``. ``evict_req`` driven from edge ``g+1``
already accounts for it. A grant that finds no eviction waiting is ignored.

A bank sends its evictions and its miss messages each in the order of the misses that caused them. A miss message is
sent only after every eviction caused by its own miss or by an earlier miss of that bank has been sent. A full-line
write miss sends an eviction if its victim is dirty, but no miss message.

Fills
~~~~~

The top sends a fill beat to bank ``b`` only while it holds a fill credit for that bank, and each beat uses one. The
bank keeps the beat in its two-beat fill buffer until an internal slot writes it, and pulses ``fill_credit`` from the
edge at which the beat leaves the buffer. Beat 0 of a fill always arrives before its beat 1. Beats of fills of
different slots may interleave. A refill beat whose R response reports an error carries ``fill_error``, and so does
every later beat of that refill. The bank treats the fill as failed if either beat has ``fill_error``.

Misses in the bank
------------------

A lookup hits when a valid tag word of its set holds its tag and no miss-queue entry of its line is valid. A write hit
writes its sectors in its own data cycle, and if it dirties a clean sector it changes the tag word. A lookup that finds
no valid word with its tag, and no entry of its line, is a primary miss. It takes the miss-queue entry of its index,
allocates a way and, unless it is a full-line write, sends a miss message.

Way choice
~~~~~~~~~~

A primary miss takes the lowest-numbered way that is invalid and not barred. If every way is valid, it takes the
pseudo-LRU way among the ways that are not barred. A way is barred while any valid miss-queue entry refers to it,
whether it awaits a fill, holds write data that has not been written, or has secondary misses waiting.

The LRU bits ``b[2:0]`` of a set form a tree. ``b[0]`` low points to ways 0 and 1, high to ways 2 and 3. ``b[1]``
high points to way 1 rather than way 0, and ``b[2]`` high to way 3 rather than way 2. A hit or allocation of way ``w``
sets ``b[0]`` to the complement of ``w[1]`` and the bit of ``w``'s pair to the complement of ``w[0]``. Every hit,
new or replayed, and every allocation updates the bits. The choice follows the bits, except that it takes the other
pair when both ways of the named pair are barred, and the other way of the pair when the named way is barred. The bits
are zero after reset.

A new request holds its own miss-queue index, so at most ``MQ_DEPTH - 1`` other entries can bar ways of its set, and
entries of one line share one way. With ``MQ_DEPTH`` not above the four ways, a miss always finds a way. This is why
the bank has no stall for a way, and why ``MQ_DEPTH`` must never exceed the associativity.

Tag words of a miss
~~~~~~~~~~~~~~~~~~~

At allocation the bank writes the victim way's tag word as zero (invalid) if the victim line was valid. The way
becomes valid, with the new tag and clean dirty bits, when beat 1 of a fill without error is written. A full-line
write miss makes the way valid and clean at allocation, or after its deferred victim read if the victim's read was
deferred. The dirty bits are then set by the writes of the line's write data, which are lookups that hit. While any
miss-queue entry of the line is valid, lookups of the line are secondary misses by the miss-queue match, whatever
their tag compare gives.

Secondary misses and replays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup of a line that has a valid miss-queue entry is a secondary miss, even when its tag compare hits. It takes the
entry of its own index, which records its predecessors (the entries of the line that are valid at its creation) and
the line's way. Once the fill, if any, has been written and every predecessor has been freed, the request is replayed
through a slot, a read through a response slot and a write through an internal slot. A replay is a lookup like a new
request, except that it is never secondary. It hits, its entry is freed, and a replayed read returns its response. A
primary miss is replayed in the same way once its fill is in, so the primary read is answered, and the primary write's
data written, by its replay. Requests to a line therefore take effect in the order in which they were accepted. A
replay that misses, because the line's way was left invalid, allocates a way and sends a miss message as a primary
miss would.

Victim lines
~~~~~~~~~~~~

A dirty victim line is read in the miss's own data cycle when the eviction buffer is free and no deferred victim read
is waiting. Otherwise its read is deferred and made later through an internal slot. Deferred victim reads are made in
the order of the misses that caused them, which keeps the evictions in miss order. A clean victim is dropped. The
eviction buffer takes the line and its address and dirty bits at the edge after its read.

Write misses
~~~~~~~~~~~~

A write miss keeps its data in the write data store of its miss-queue index. A partial write miss sends a miss
message, and its sectors are written through an internal slot after the fill has been written. The fill writes all
four sectors, and the waiting writes follow in acceptance order, the primary write first. A full-line write miss sends
no miss message, so it makes no lookup in the victim buffer, even if the buffer holds the line. Its data is written
once the way's old line has been read out, at once or after the deferred victim read. A later eviction of the line
merges into the victim entry of the line, if there is one, and replaces its data. In every case a way's data is
written only after its old line has been read out.

Errors in the bank
~~~~~~~~~~~~~~~~~~

A fill with ``fill_error`` on either beat leaves the way invalid, because its tag word is not installed. The reads
waiting on the line get ``rsp_error`` through response slots, in any order, and the waiting writes are dropped and
their entries freed. A request of the line accepted after the failure waits for those entries, then misses and
fetches the line again.

A lookup that finds bad parity in ways of its set writes the tag word of every such way as zero, in one tag write and
without a writeback. A read then returns ``rsp_error``, and a write goes on as a hit or a miss on the good ways. The
lookup reports the number of bad clean words on ``event_parity_error`` and of bad dirty words on ``event_lost_data``.
``event_addr`` gives the line address of the lowest-numbered dirty bad way, or of the lowest-numbered bad way if none
is dirty. A bad word counts as dirty when any of its dirty bits is set.

Victim buffer
-------------

The victim buffer holds ``VB_DEPTH`` entries. Each has in flops a 30-bit line address, a valid bit and its drain state
(queued for a drain, in a burst, merged during its burst, hit read pending). Its data sits in two fakeram7_64x256
macros at the entry's index, beat 0 in macro 0 and beat 1 in macro 1. An entry keeps no dirty mask. Every eviction
carries the whole line, because the bank's copy always contains the entry's data, and every burst writes the whole
line with all strobes set.

Every data access is two beats, macro 0 in one cycle and macro 1 in the next, and at most one access starts in each
cycle. An eviction's data write comes first, then a hit read, then a drain read, so allocations, hit reads and drain
reads never collide.

Eviction grants
~~~~~~~~~~~~~~~

The buffer grants an eviction to at most one bank per cycle, and to none in the cycle after a grant, so beats never
meet on the shared bus. It grants only while the occupancy plus the evictions granted in the last five edges is below
``VB_DEPTH``, because a granted eviction may need a new entry until its beat 0 has been compared. A bank is not
granted another eviction in the three edges after an eviction grant, since its request does not yet show the earlier
grant, and the same holds for miss messages. The granted beats reach the buffer's input register three and four edges after the grant.
The buffer grants at most one miss message per cycle, round robin over the banks, and the message reaches the input
register three edges after its grant.

Lookup
~~~~~~

The buffer takes one miss lookup per cycle, in the cycle in which the message reaches its input register. The lookup
compares the line address against every visible entry, whatever its drain state, and against beat 0 of an eviction
that arrives in the same cycle. An entry is visible from the cycle after its beat 0 arrives until its write response
frees it. A hit queues a hit read for the bank and the lookup's slot. A hit on the eviction of the same cycle is a hit
too, and no refill is issued for it. A miss queues a refill with ARID ``{bank, miss_slot}``.

A bank asks for a miss grant only after its earlier evictions have been granted, so its miss message reaches the lookup
at least four cycles after beat 0 of each of them. The same-cycle allocation bypass is therefore not needed by one
bank's own traffic, and it keeps the lookup correct for any grant timing.

Allocation and merge
~~~~~~~~~~~~~~~~~~~~

Beat 0 of an eviction is compared against every visible entry in the cycle in which it arrives. In that cycle it also
writes its line address into a free entry chosen a cycle ahead, the lowest entry that is neither valid nor just
written. If the line matched a visible entry, the eviction merges, its data replaces that entry's data, and the new
entry is withdrawn in the next cycle. Otherwise the new entry becomes valid and joins the drain queue. Either way
beat 0 is written into macro 0 in the next cycle and beat 1 into macro 1 one cycle later.

Hit reads
~~~~~~~~~

A hit read waits in a queue of its bank, with one place per miss-queue entry, until the victim buffer holds both of
that bank's fill credits. It then spends both, so that its two beats go out on consecutive cycles. One hit read
starts every second cycle at most, round robin over the banks, and never in a cycle in which beat 0 of an eviction
arrives. Its beats are on the fill bus in the third and fourth cycles after the cycle in which it starts. Refill
beats take the fill cycles that hit reads leave, one fill credit per beat. The bank installs a line from a hit read
as clean, because the entry stays and still holds the line.

Drain and free
~~~~~~~~~~~~~~

The write combiner keeps a drain queue of entry indices in the order in which entries become dirty. A new entry joins
it at allocation. An entry that has been written back and is kept, and that a merge makes dirty again, joins it at the
merge, or at the write response if the merge came during its burst. Such an entry is drained again from the end of the
queue.

The combiner drains the head of the queue when the occupancy is at least the drain threshold, or when a bank asks for
an eviction and the buffer refuses it for lack of room (the occupancy plus the evictions granted in the last five
edges reaches ``VB_DEPTH``). The threshold is the register value saturated at ``VB_DEPTH``, so a full buffer always
drains. The second condition is what "an eviction waits" means, and it lets draining go on below the threshold until
the eviction has room.

An entry is freed in the cycle of its write response, two edges after the B handshake, unless it is queued again, a
merge during its burst has made it dirty, a hit read of it is pending, or a lookup hit or merge compared in the cycle
before holds it. An error response on B is counted and captured, and the entry then follows the same rule. An entry
that was kept for a pending hit read is freed in the cycle after its last hit read starts, unless a merge has made it
dirty again.

Same-cycle rules
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events in one cycle
     - outcome
   * - write response that frees entry E, and a lookup of E's line
     - E is not visible, the lookup misses, and the refill reads host memory, which the burst has already written
   * - write response that frees entry E, and beat 0 of an eviction of E's line
     - E is not visible, and the eviction takes a new entry
   * - write response of entry E, and a lookup hit on E compared in the cycle before
     - the hit counts as a pending hit read, and E is kept until the hit read starts
   * - write response of entry E, and a merge into E compared in the cycle before
     - the merge counts as a merge after the burst read, and E is drained again
   * - lookup and beat 0 of an eviction of the same line
     - the lookup hits the new allocation, or the entry that the eviction merges into, and no refill is issued

A refill of a line is therefore never issued while a writeback of that line is outstanding, and at most one write burst
of a line is outstanding at a time.

Write combiner
--------------

A drain starts in a cycle in which no eviction data write and no hit read starts. It reads the entry's data, issues one
AW with ``AWLEN`` 1 and the lowest free of 16 write IDs, and sends two W beats with every strobe set. The next drain
starts only when the AW has been accepted and both W beats have left the combiner's output register, so one burst is
sent at a time and each takes at least five cycles. Write responses may return in any order. The combiner maps
``BID`` back to the entry and reports a write error with the entry's line address.

Host master
-----------

Refills wait in a queue of 16 places, one per ARID, in lookup order, and go out on AR one at a time with ARLEN 1,
ARSIZE 32 bytes, INCR bursts and ARID ``{bank, miss_slot}``. R beats enter a two-beat buffer. ``RREADY`` comes from a
register and is high while that buffer, counting a beat that may arrive at the next edge, has room, whatever the fill
credits. The head beat goes to the fill bus of its bank when the victim buffer holds a fill credit for that bank and no
hit read beat takes the fill bus in that cycle. ``fill_beat`` of a refill beat is ``RLAST``. A failed refill is
reported once, when its first beat with an error leaves the read buffer for the fill bus. Its beat waits one cycle if
a write error report takes the error address in that cycle, so the two reports never meet. ``rst_n`` is the ARESETn
of the interface, so no transaction survives it.

Register block and counters
---------------------------

The counters run on the core clock and are reset by ``rst_n``. The register block runs on the register clock and is
reset by ``reg_rst_n``. It reads the counters and the victim occupancy directly, as synchronous paths of one core
period. ``PARITY_ERRORS`` adds both counts of every bank and ``LOST_DATA`` the dirty counts, up to 16 words in one
cycle. Error events pass from the core domain to the capture register by a toggle handshake whose two halves each
reset to the other half's value, so that a reset of either domain alone neither loses a held error nor makes a false
one. A bank's lost data and its parity error are capture sources while their counts are not zero. When several errors
come in one core cycle, the first in this order is sent and the others set the overflow: read error, write error, then
for each bank from 0 its lost data and its parity error. A source that counts two or more words also sets the
overflow, because only its first word is captured. An error that comes while an earlier one is still on its way to the
register domain is sent after it, as an overflow only. A parity arm reaches the core by a second toggle, one register
clock edge after its write, and becomes a one-cycle ``inject_parity`` pulse to its bank. The register map is given in
the interface manual, section Registers.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - cause
   * - write drain
     - one burst each five cycles, 12.8 GB/s
     - one burst at a time through the combiner's output register
   * - fill bus
     - one 32-byte beat per cycle, 32 GB/s, hit reads and refills together
     - one shared 256-bit bus
   * - victim hit reads
     - one line each two cycles over all banks
     - two beats per line on the fill bus
   * - requests to one bank
     - ``4 - k`` taken by the bank in any five cycles with ``k`` miss-queue entries in use, and two more held in the
       request port. From idle, six requests of one bank are accepted at six consecutive edges. Ten reads of
       distinct lines of one bank with a 200-cycle refill are accepted at edges 0 to 5, then one every 8 to 10
       cycles after the refills return.
     - five-cycle credit loop, and one two-entry buffer in the request port that requests to every bank pass in order

A workload whose dirty evictions exceed 12.8 GB/s fills the victim buffer. Evictions then wait for drains, miss
messages wait behind them, and the banks' credits run out, so ``req_ready`` falls. The throughput target of the port is
for hit traffic spread over the banks and is not affected.

Floorplan
---------

The die is a 2:1 rectangle of about 536 x 268 um. The four partitions, about 126 x 146 um each, stand in a row along
the north edge with 8 um channels between them, and the top's logic fills the strip of about 118 um below them. The
partitions route on M1 to M6. The top adds M7, its only layer over the partitions, so every horizontal bus of the top
runs in the strip.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - west edge, strip height
     - request and response pins on M4 and M6, with the request port, response merge and response register beside them
   * - southwest corner
     - ``clk``, resets, ``reg_clk_out`` and ``s_axil_*``, with the clock divider, reset synchronizers and register block
   * - south edge, west half
     - test pins
   * - strip, middle
     - request bus (west to east), response bus and fill bus (east to west), eviction and miss buses (west to east),
       repeaters, event pipeline
   * - strip, east
     - victim buffer tags, its two macros, write combiner, host master
   * - southeast corner
     - AXI4 port registers, with the revision A pins on the east edge at strip height

In the partition the four data macros stand along the north edge as two mirrored pairs, each pair facing a shared pin
channel, in sector order, so that each sector's data bits run straight down to their pins. The four tag macros sit at
the middle, just south of the data macros, with the compare logic between them. The pipeline, miss queue and LRU fill
the south half. The pins on the south edge follow the sector slices, with control in the middle and the clock pin at
the centre.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - partition flops
     - miss-queue data 4 x 512, fill buffer 2 x 256, eviction buffer 512, line register 512, input register about
       600, LRU 64 x 3, tags, state and control
     - about 5,200
   * - partition cell area
     - 5,200 SDFHx1 at 0.3645 um2, and about 17,000 other cells at about 0.097 um2
     - about 3,550 um2
   * - partition macro area
     - four fakeram_256x128 of 16.72 x 84 um and four fakeram7_64x28 of 14.63 x 6 um
     - 5,970 um2
   * - partition core
     - (3,550 + 5,970) um2 at 52% utilization
     - about 18,300 um2, 126 x 146 um
   * - partition pins
     - 825 inputs and 887 outputs on the south edge. M3 every second track (0.072 um) and M5 every second track
       (0.096 um) give about 3,000 places on 126 um
     - about 1,710
   * - top west pins
     - 555 request and 520 response pins. M4 every second track (0.096 um) and M6 every second track (0.128 um) give
       about 2,150 places on 118 um
     - 1,075
   * - die
     - four partitions of 126 um with three channels of 8 um and two side margins, partition height 146 um and a
       strip of 118 um
     - about 536 x 268 um

Cell counts
~~~~~~~~~~~

The planned sizes were 22,000 cells for the partition and 16,000 for the top's own logic, 104,000 in all. The first
synthesis (ORFS synthesis at the slow corner, buffers included) gave 22,381 cells for the partition and 28,309 for the
top's own logic with ``VB_DEPTH`` 32, or 24,530 with ``VB_DEPTH`` 16. The depth moves the total by only about 4,000
cells between 16 and 32, so the smallest accepted depth, 16, brings the total nearest 104,000. With the partition's
later RTL the synthesized counts are 22,514 for the partition and 24,106 for the top, 114,162 in all. The partition
is on its estimate. The top's own logic stays about 50% above its estimate, because the victim buffer, write combiner
and host master alone take about 16,000 cells at depth 16, and the request port, response register and counters add
about 7,600. The planned size of the top's own logic is therefore corrected to 24,000 cells, and the planned total to
114,000. On the RTL of acf0f73, whose lookup counts every bad tag word, the counts are 23,098 for the partition and
24,175 for the top, 116,567 in all. The partition is then 5% over its estimate, so its planned size is corrected to
23,000 cells, and the planned total to 116,000. With the response, eviction and miss buses ORed in one stage per
bank (``ctx_bus_or``), the top takes 25,664 cells, 118,056 in all. The top is then 7% over its estimate, so its
planned size is corrected to 26,000 cells, and the planned total to 118,000. The placed counts, which add the strip's
repeaters and port buffers, are given in the runs.


Timing budgets
~~~~~~~~~~~~~~

Every partition port is registered at its pin. The partition's constraints give the top 650 ps of each cycle between
a partition pin and the top's register, and keep 350 ps inside the partition. The longest top paths are the request
bus from the request port register to bank 3's input pins and the response bus from bank 3's output pins to the
response register, each about 600 um on M6 with repeaters, within one cycle. A read hit is on the response port six
cycles after its acceptance, against the limit of nine, and the three spare cycles are held for retiming of those
paths. The request port registers stand next to their pins and keep at least 150 ps of setup slack at the 400 ps
budget, which leaves 30 ps at the 520 ps budget of revision B.

The cross-die buses run east to west in the strip. Placement repair puts a repeater at most every 100 um on every
net, so that no bus segment reaches the 320 ps slew limit, and the global router keeps back 30% of M2 and 20% of M3,
so that the long nets climb to M4 and M6 (horizontal) with M5 for the drops to the partitions' pins. Each partition
output is loaded with 20 fF in the partition's constraints, the wire to the top's first repeater, so that the
partition's port buffers are sized for it. The tracks at the busiest cut, between banks 1 and 2, are checked
against the global route's demand before detailed routing.

Clock budget
~~~~~~~~~~~~

The clock enters at the southwest corner and must reach the partitions' pins along the north edge of the strip,
up to about 600 um away, within the core clock's insertion limit of 595 ps. The budget below holds at SS in the
functional mode on the routed layout's extraction, measured from ``clk`` with an ideal edge at the port, and
leaves margin under both limits of the specification.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - limit
   * - ``clk`` to the latest partition clock pin
     - 300 ps
     -
   * - partition pin to its latest sink (registers and SRAMs)
     - 220 ps
     -
   * - partition's sinks, latest less earliest
     - 45 ps
     -
   * - top's own sinks, latest less earliest
     - 45 ps
     -
   * - partitions' clock pins against each other
     - within 10 ps
     -
   * - top registers' mean against the partitions' registers' mean
     - within 15 ps
     -
   * - latest sink of the core clock
     - 560 ps
     - 595 ps
   * - skew of each clock domain
     - 80 ps
     - 100 ps
   * - register clock's registers' mean against the core's, at SS and at FF, in both modes
     - within 30 ps
     -
   * - latest sink of the register clock
     - 600 ps
     - 714 ps

The skew of the core clock is then at most 15 ps, plus half of each level's spread, plus 10 ps, or 70 ps. The
register clock crosses to the core clock synchronously, so its leaves are balanced to the core clock's leaves
rather than kept short. In scan shift the register block takes ``clk`` through the clock multiplexer, and the
multiplexer's test input is balanced to the divided clock at its functional input, so that both domains stay
within the same budget in shift.

Clock tree
~~~~~~~~~~

Both levels build their trees by script, with SLVT buffers, from clusters of sinks found by location. A cluster is
split along its longer side until it holds at most the set number of sinks within the set Manhattan diameter, and
its buffer is placed at its centre.

In the partition, two BUFx24 roots stand at the clock pin. One drives the free registers' tree: levels of upper
buffers (at most four loads within 60 um, then 120 um) until the root drives at most four, then middle buffers of
at most 8 leaves within 60 um and leaves of at most 16 registers within 30 um, all BUFx12f. The other root drives
the nine clock gates, each of which stands on the pin's axis, level with the centre of its registers. The kit's gate
(ICGx1) drives weakly, so a BUFx16f beside each gate drives its registers' tree, with an upper level wherever the
gate has more than four middle buffers, since the registers behind a write-data gate span the whole partition.
Each group of SRAMs within 25 um (the four tag SRAMs, each pair of data SRAMs) has its own chain of BUFx16f
repeaters from the free root, at most 60 um apart, and a BUFx12 beside each clock pin. Each group of sinks is then
padded by delay buffers only until its earliest register is within 34 ps of the latest register, and the SRAMs go
to the middle of the registers' range.

At the top, a BUFx16f at the clock port drives a riser to the trunk, a line of BUFx16f stations that runs east at
y 55 um, 65 um below the partitions' clock pins and clear of the victim buffer's SRAMs. A trunk 4 um below the pins
shared the band where every bus to the partitions' pins runs, and the router took each 70 um station through 216 um
of M6 and M7. A station stands below each partition's pin, and further stations share any gap longer than 70 um. The
trunk nets carry a rule of double spacing at the minimum width on M6 and M7, and the router keeps every clock net
that drives no register on M6 and M7. A wider trunk gains nothing in sign-off's extraction, which credits no width
(the routed trunk of cd0e6c5, at three times the minimum width, read 13.7 ohm/um against the plain layer's 11.9), and
five times the minimum width took so many tracks beside the partitions that the global route overflowed. A BUFx16f
tap beside each partition's station drives a 65 um riser to the partition's pin, and the clock ECO on the routed
layout puts a BUFx16f at the riser's pin end (section Closure on the routed layout), since behind the riser alone
bank 2's root buffers read 68.9 ps of slew at SS on the top of f06ef3f. The top's own registers hang on taps at regular positions along the trunk, one region every 60 um,
split further where a region holds more than 64 leaves. Below each tap there are two levels: middle BUFx12 buffers
over at most 8 leaves within 60 um, and BUFx8 leaves of at most 16 registers within 30 um.

The top's clock gates hang on gate taps of the trunk (BUFx16f), at most 8 gates within 120 um a tap, never on a
tap's tree, whose delay buffers would delay them too, and long feeds are repeated every 80 um. The tree builder
grows the tree below each gate and the register clock's tree, with SLVT buffers. The divider's register and the
clock multiplexer's test input are fed by a buffer of their own from the riser. The multiplexer is a small kit gate
(AO21x1), so a BUFx12 beside it drives the register clock's tree. The forwarded clock ``reg_clk_out`` leaves from a
buffer on a leaf of the register clock's tree next to its port.

The balance step then works on placement parasitics at SS, with one corner loaded. Delay buffers ahead of each of
the top's taps bring its registers to the partitions' registers, that is the latest partition pin plus the
partition's mean insertion delay from its own views. Delay buffers ahead of the other partitions' taps bring their
pins to the latest pin, the gates are balanced again to the taps, delay buffers ahead of the divider bring the
register clock's registers to the core's, and the multiplexer's test input is brought to the divided clock's
arrival at its functional input.

Clock wires are estimated at the resistance and capacitance per um that the routed trunk of cd0e6c5 read on its
extraction, 13.7 ohm/um and 0.137 fF/um. A routed segment of 60 um took 20.5 ps, and a segment of 136 um is
estimated at 57 ps, which is why the stations stand about 68 um apart.

Power grid
~~~~~~~~~~

The partition's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The macros' M4 supply pins
join M5 through macro grids. The top has M7 straps over the whole die as its supply pins, joined to the partitions' M6
pins and to the strip's own M5 and M6 straps. The M7 straps come in VDD and VSS pairs at 11.352 um, the pitch
nearest the planned 10.8 um that divides the partitions' pitch, with a pair over each partition's centre, where
sign-off draws the partition's current. The strip's straps stop 1 um from the partitions, so that the strip's last
rail keeps its vias. The static drop limit of 3% is shared out as 2.0% in the partition and
1.0% in the top, because the drops of the two levels add. The SRAM powers of the requirements are added to each
macro: 4 mW for each fakeram_256x128, 1 mW for each fakeram7_64x28 and 5 mW for each fakeram7_64x256.

Closure on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets of a routed level whose loads see more than 300 ps of slew on the layout's own extraction (6% under the
Liberty's 320 ps, since sign-off read the fast corner's slew 3.5% above the slow corner's on the net that led to
this stage) are first split by a routing ECO (``flow/scripts/eco_route.tcl``): the loads, sorted by height, are
divided into two halves, each driven by a buffer at the centre of its half; every other cell is locked, only the
split nets lose their wires, and an incremental global route and the detailed router join them again. Without such
a net the stage writes the database unchanged.

The last setup, hold and slew misses of a routed level are then repaired by an ECO stage ahead of the final stage
(``flow/scripts/eco.tcl``). It changes only the threshold-voltage flavour of cells: a cell of the
kit has the same footprint and pins in its L, R and SL flavours, so placement and routing stay as they are and the
router does not run again. The stage reads the routed layout's own extraction (``flow/scripts/extract.tcl``, in a
session of its own) and works in three passes:

- slew: the driver of each net with a pin over 310 ps (3% under the Liberty's 320 ps) takes a faster flavour, where
  hold through it keeps its margin;
- setup: cells on the longest path to each endpoint under 2 ps of setup slack take faster flavours, where every path
  through the cell keeps 3 ps of hold slack and no other endpoint loses setup;
- hold: cells on the shortest path to each endpoint under 3 ps of hold slack take slower flavours, where every path
  through the cell keeps 2 ps of setup slack and its loads stay under the slew target; a macro's own clock buffer
  may take a faster flavour, so that the macro captures earlier, where no other endpoint loses by it.

After each swap all delays are found again, since incremental timing after a swap and its undoing was seen not to
return to the slack from before. The stage writes its swaps as a list, which the final stage applies ahead of
writing the hand-off views; a swap whose instance no longer has the master that the stage read stops the final
stage. Repair that adds cells on the routed database (``FINAL_REPAIR=1``) stays off by default: on the first routed
partition the incremental global route after it gave every net new guides and the detailed router did not converge.

The top's routed layout first takes a clock ECO (``flow/scripts/clock_eco.tcl``), at SS in func on the layout's own
extraction. Every group of sinks that hangs off the trunk (each partition, counted as its pin plus its own mean
insertion delay, each tap of the top's registers, each clock gate's registers and the register clock's registers) is
measured, and each is brought to the latest group's mean by taking out or adding SLVT BUFx2 delay buffers ahead of
it. In the same stage a BUFx16f goes at the pin end of each partition's riser (charged 16 ps in the balance), and
the driver of each clock-tree pin over 55 ps takes a larger SLVT buffer. The changed cells are routed by the routing
ECO, the layout is extracted again and the groups are measured again (``reports/clock_groups.txt``).

The top's last misses are then repaired by a timing ECO (``flow/scripts/eco_timing.tcl``) in nine sessions, each
with one corner and one mode loaded and the routed layout's own extraction read, as sign-off reads them:

- setup, SS func: leaf nets with a register clock pin over the SDC's 60 ps are split (sinks more than a cluster's
  diameter from the leaf buffer move to a new buffer of the same size); ``reg_clk_out``'s port buffer takes a
  BUFx6f if it drives the port at over 55 ps; ``repair_design`` buffers the nets over 300 ps (the kit's delay cells
  barred); the resizer sizes cells on the setup misses, with no new buffers, pin swaps or threshold-voltage moves,
  since a new net has no parasitics until it is routed and the threshold-voltage move stopped with signal 11 on this
  top. The resizer stops at its worst endpoint, so every data cell on a path under 15 ps of slack then takes the
  SLVT flavour and, where it drives a net longer than 25 um, a larger size of its own function; a scan register that
  drives a pin over 290 ps takes SDFHx3; and a pin over 295 ps behind a driver that can grow no more gets a BUFx12f
  repeater half way along;
- hold, SS func, SS shift, FF func and FF shift: delay cells at each failing endpoint's own pin, or, for an output
  port, at the input of the buffer that drives that port alone, to 10 ps of margin, within the endpoint's setup room
  at SS; the shift sessions leave ``scan_en`` free, since OpenSTA gives no clock to the registers behind a clock gate
  whose test enable is held at 1 and would leave their scan inputs untimed;
- check, SS func, after each hold session: every path through each delay cell is timed, and a cell that leaves a
  path through it under 5 ps of setup slack is taken out again.

Each session lists the cells that it added, resized or moved. The routing ECO (``flow/scripts/eco_repair_route.tcl``)
then connects every pin of those cells again, which marks their nets for the incremental global route, and makes each
net that an earlier session created again, since the incremental router knows only the nets that existed when it
started. It removes the marked nets' wires, routes them globally, stops if any net of two pins or more is left
without a route, and runs the detailed router. The layout is extracted again, and the swap stage above
(``flow/scripts/eco.tcl``) takes at most ``TOP_ECO_TRIALS`` (60) trials on it, since a trial times the whole top
(about 24 s).

Every stage above times each partition through its Liberty view, which holds the partition's own paths without the
SDC's 5% derates. A top path that ends at a partition's input registers can therefore meet there and miss on the flat
hierarchy: on the layout of 4204d42 the request port's write data into bank 3 read +2.6 ps at the top and -14.2 ps
flat, about 15 ps of derate on the partition's 150 ps of data path and 142 ps of clock. A last stage
(``flow/scripts/flat_swaps.py``) times the flat hierarchy, the top's routed netlist and extraction with the
partition's netlist and extraction in each instance, one corner and one mode a session, as the project's flat
timing check does. At SS in func, every top cell of the L or R flavour on a path under 20 ps of setup slack takes the
SLVT cell of the same size, round by round until no path under the margin holds such a cell; the SLVT cell has the
same footprint and pins, so no wire changes. Sessions at FF and TT, in func and in shift, then reject any swapped
cell whose pins see less than 10 ps of hold slack. The final stage applies the ECO stage's swaps and then this
stage's (``reports/flat_swaps.txt``). Revision B runs the same stage on its routed ECO with its own constraints.

At the top, the clock tree's repair of hold is followed by a stage of its own (``flow/scripts/hold_corner.tcl``)
that repairs hold in four sessions, each with one corner and one mode loaded (SS and FF, func and shift). With both
corners in one session the register clock takes the slow corner's latency up to its divider at the fast corner too,
and constraints once read cannot be cleared in a session. After the global route, the top repairs on the loaded
routes and routes the whole design again, since the incremental router stopped with GRT-0228 during repair.

Both top SDCs limit the slew of the whole design to the Liberty's 320 ps. The partitions' timing views give their
inputs no limit of their own, and without the design's limit the fill bus reached them at about 2 ns.

Revision B
----------

Revision B is an I/O change of the routed top. On revision A's final routed database, every host master pin
(``m_axi_*``) moves to the eastern half of the south edge in the same order, and the request port's budget rises from
400 to 520 ps. The clock tree, the logic and the partitions stay as they are, and no register is added. The change is
a flow stage of its own on that database (``make rev_b``), with its own constraints for each mode and its own sign-off
configuration, which freezes the clock tree, the logic, the ports and the outline against revision A.

Pin sites
~~~~~~~~~

The south edge takes pins on its vertical layers, as the test pins in its west half do. The host pins stand at the
same distances from the southeast corner as at revision A, on the places below.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - layers
     - M3 and M5
   * - pitch
     - every second track, 0.072 um on M3 and 0.096 um on M5
   * - keep-outs
     - the M5 strap pairs that reach the edge, with 0.05 um on each side, on both layers, and two tracks around any
       other pin of the edge
   * - span
     - from the distance of revision A's nearest host pin to that of its farthest, measured from the southeast corner
       (20.1 to 115.9 um on the present routed top, so x from 429.1 to 524.9 um on the 545 um die)
   * - places
     - 2,141 in that span for 690 pins
   * - pin shape
     - the layer's minimum width by 0.3 um, at the die edge

Pins are counted from the southeast corner at both revisions, north along the east edge at revision A and west along
the south edge at revision B. The pin that is k-th from the corner at revision A (k from 0) is k-th from the corner at
revision B, and takes place floor(k x 2,141 / 690) of the places counted from the corner. The channels therefore keep
their order from the corner (AW, W, B, AR, R). The pins stay in the eastern half, since the span ends 156.6 um east of
the middle of the edge. ``scripts/check_pin_order.py`` holds revision B's database to these rules, and
``scripts/check_floorplan.py --revision b`` holds the pin sides.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, as at revision A. Only the request port changes.

.. list-table::
   :header-rows: 1

   * - ports
     - revision A (ps)
     - revision B (ps)
   * - ``req_*`` inputs
     - 400
     - 520
   * - ``req_ready`` and ``rsp_*`` outputs
     - 400
     - 520
   * - ``rst_n`` to the request port's outputs
     - 600
     - 480
   * - ``m_axi_*``
     - 500
     - 500
   * - ``s_axil_*``
     - 900
     - 900
   * - every port in shift mode
     - 3,000
     - 3,000

The reset gates keep their bound of one period (``set_max_delay`` of 1,000 ps from ``rst_n``), which the timer counts
less the output delay, so the 120 ps that the output budget gains are lost from the gate's path. The request port's
registers and gates therefore need 120 ps more setup slack at revision A than the budget alone asks.

Size of the change
~~~~~~~~~~~~~~~~~~

At most 3% of the top's instances and 1% of the partition's may be added or moved. Instances are counted as the
sign-off command counts placed cells, which are the logic and tie cells without taps, fill, decap cells and macros.
The sign-off run of revision A's routed top (the run of ``runs/ctx_cache_eco2/record.rst``) counts 42,464,
which bounds the cells added and moved together at 1,273 (3%, rounded down). The bound is set again from revision
A's final count whenever revision A is routed again. The partition has 34,651 placed cells and takes no
change, since it keeps revision A's GDS. Resized cells are listed with the change but are not bounded.

Placement for revision B
~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4 port registers stand in the southeast corner of the strip, between the two pin sites. A register for the
pin at distance d from the corner that stands on the diagonal between the pin's two sites, at (545 - d/2, d/2) um,
lies d from either pin. Since d is at most 116 um, no host port net is longer than about 116 um at either revision,
and the mean is about 68 um. On M5 at 19 ohm/um and 0.17 fF/um, 116 um of wire is 2.2 kohm and 20 fF, about 22 ps
of wire delay, to which the driver adds its own delay into the 20 fF. The host port paths must keep that margin at
revision A, with their port buffers beside the registers and sized for the longer net.

The present routed top of revision A was placed for its own pins. Its host port registers lie 39 um from their
revision A pins on average and 116 um from their revision B pins (at most 183 um, and 244 um for the reset gate of
``m_axi_bready``), and its output buffers stand at the revision A pins (14 um on average). A trial of the pin move and
the global route on a copy of that database gave the figures below, at SS in the functional mode on the global route's
estimate, with revision B's budgets for revision B. No detailed route, extraction or sign-off was run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, extracted
     - pins moved
     - port paths repaired
   * - host pins on the south edge in order
     - not applicable
     - 690 of 690
     - 690 of 690
   * - global route overflow
     - not read
     - 0
     - 0
   * - host net wire (690 nets)
     - 9,579 um routed
     - 87,208 um
     - not read
   * - host inputs, setup slack (endpoints missing)
     - +24.0 ps
     - -233.3 ps (171)
     - -16.6 ps (3)
   * - host outputs, setup slack
     - +3.6 ps
     - -62.0 ps (1)
     - -43.1 ps (2)
   * - request inputs, setup slack
     - +15.2 ps
     - -112.9 ps (125)
     - -88.1 ps (90)
   * - request outputs, setup slack
     - +47.5 ps
     - +37.9 ps
     - +37.1 ps
   * - host inputs, hold slack at FF
     - -10.2 ps (63)
     - +17.5 ps
     - +5.1 ps

The global route carried the longer host nets without overflow, so the strip's east end serves revision B. Its timing
did not close on this database for three reasons. The hold repair of revision A had put delay cells on host input
nets at their pins (two in a row on ``m_axi_rdata[169]``, where an HB4xp67 driving the longer net took 233 ps). The
output buffers stood at the revision A pins. The request port had 15 ps of input slack at 400 ps, where 120 ps more
are needed. Repair on the port paths alone, with every other cell held, added 228 buffers and resized 320 cells, within
the bound of 1,220, and left the host outputs 47 ps below their slack at revision A. Revision A must therefore keep
its hold delay off the host port nets, its port buffers beside the registers, at least about 50 ps of setup slack on
the host port paths and at least 150 ps on the request port's paths and gates.

Revision B's stages
~~~~~~~~~~~~~~~~~~~

``make rev_b`` runs these stages on revision A's final routed database, in ``build/ctx_cache_b``:

#. **Pins and port buffers** (``flow/scripts/rev_b_route.tcl``, with ``rev_b_pins.tcl``). The host pins move as
   above. Each host input whose port net ends at one buffer (``BUFx*``) moves that buffer to the core row nearest its
   pin, legalized with every other cell held, because the input driver of the SDC (a BUFx2) cannot drive the 80 to
   155 um from the south edge to a buffer at the east edge: on the first routed build of revision B,
   ``m_axi_arready``'s port net read 34 fF and 226 ps of slew at its BUFx12f, and its paths missed setup by 61.5 ps
   where the global route's estimate read +1.3 ps. On the present top 4 buffers move. The hold delay cells that
   revision A's hold repair put on 268 of the 274 host input nets stay beside their registers: moved to the pins on a
   trial of this stage, each drove the long wire and the host inputs read -383.4 ps. The host nets and the moved
   buffers' nets are routed again globally.
#. **Port path repair** on the placement estimate, with every cell held that is not on a port path under the margin,
   no clock cell and no register (sizing and buffering; no buffer removed, so that every net keeps its name), then
   fill with revision A's names wherever the fill repeats.
#. **Detailed route** of the nets that lost their wires; every other wire of revision A stays. Revision A's clock
   wires are held through it (``flow/scripts/rev_b_clock_hold.py``): each routed clock net becomes a special net whose
   special wires repeat its wires shape for shape, which the router treats as fixed and never reroutes, and the free
   stretches of the two tracks on each side of its wires on M4 to M7 become routing obstructions, so that no new wire
   runs beside a clock wire and adds coupling to it. After the stage the obstructions and special wires go, and each
   clock net's wire and cells are checked against revision A's database; the stage fails on any difference. The
   keep-outs stop at M4, since clock leaf nets also run on M3 and M2 near their registers: with keep-outs on M2 and
   M3 too, the router broke end-of-line rules of revision A's wires beside them and stopped on a pin without an
   access point (DRT-1231). Without the hold, the router rerouted four clock leaf nets and ran new host nets beside
   clock wires, and revision B's clock arrivals differed from revision A's by up to 5.9 ps at SS (the release run of
   ``runs/release/record.rst``).
#. **Timing ECO** (``flow/scripts/rev_b_eco.tcl``) on the routed layout's own extraction at SS in the functional mode
   with revision B's budgets. Every data cell on a port path under 15 ps takes the SLVT flavour at its size, which
   keeps its footprint and pins, so it needs no new wire. A cell whose output slew is over 40 ps takes the next size
   of its function. Then every pin over 300 ps of slew (sign-off's limit is 320 ps) is repaired: a data cell that
   drives it becomes faster in the same way, one size a round; the single load of an input port's net moves half
   way towards the pin, since the input driver cannot be sized. The slews of output ports come from the timer's slew
   check, since its property ``slew_max`` of an output port reads low (319.3 ps against 379.9 ps on
   ``m_axi_arid[3]``). A larger or moved cell is legalized with every other cell held, and its nets go to revision
   A's routing ECO (``flow/scripts/eco_repair_route.tcl``). No register, clock cell, tie cell or macro is resized,
   and no cell is added or removed by this stage. The routing ECO is not held as the detailed route is: it
   legalizes the placement first, and the placer's blocked-layer check fails every cell under a special wire (5,245
   clock cells on a trial). It routes only the nets of the cells that this stage changed.
#. **Final stage** of revision A with revision B's constraints and no repair of its own, then GDS with the partitions'
   GDS of revision A, the port timing reports and the pin-order check.

The stage's own figures on the present top (``make rev_b`` of 2456b3d on the routed top of the flow of 4204d42), at
SS in the functional mode on the flow's extraction, with revision B's budgets:

.. list-table::
   :header-rows: 1

   * - figure
     - first routed build (pins only)
     - port buffers at their pins, routed
     - after the timing ECO
   * - host inputs, setup slack (endpoints missing)
     - -61.5 ps (40)
     - -0.1 ps (1)
     - +15.6 ps
   * - host outputs, setup slack
     - +13.6 ps
     - +16.7 ps
     - +16.7 ps
   * - request inputs, setup slack
     - +47.6 ps
     - +47.6 ps
     - +47.6 ps
   * - request outputs, setup slack
     - +59.0 ps
     - +59.0 ps
     - +59.0 ps
   * - ``rst_n`` gates of the handshake outputs, setup slack
     - +13.6 ps
     - +16.7 ps
     - +16.7 ps
   * - host inputs, hold slack at FF
     - +23.2 ps
     - +20.4 ps
     - +20.4 ps
   * - cells changed by the global route stage (added, resized or moved)
     - 471
     - 474
     - 474, and 38 cells to SLVT by the timing ECO

On the builds in the table, the port repair of the global route stage kept only the cells of paths that missed on
the estimate free, because its margin of 5 ps reached the timer in seconds where the timer reads picoseconds. The
stage takes it in picoseconds from the commit after 32c2fb0; no build of revision B has run with that change yet.
