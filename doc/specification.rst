Connection-context cache specification
======================================

The connection-context cache holds the per-connection state of one packet-processing cluster of the DPU. State lives
in host memory as 64-byte lines. The cache has four banks of 16 KiB, interleaved by line, behind one request port.
Dirty lines leave a bank through a write-combining victim buffer, which serves them back to the banks on a later miss
and writes them to host memory over an AXI4 master. Control, statistics and error capture are read over AXI4-Lite on
a register clock of half the core frequency.

The design is built in ASAP7 at 1.0 GHz in two levels: the top ``ctx_cache`` and the bank partition ``ctx_bank``,
which is hardened once and placed four times (``u_bank0`` to ``u_bank3``, west to east). Bank ``b`` holds the lines
whose address modulo 4 is ``b``. The externally visible behaviour is given in the interface manual. This document
gives the structure, the internal interfaces, the floorplan and clocking, and the derivation of the main sizes.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``VB_DEPTH``
     - 32 (accepted 16 to 64)
     - victim buffer entries, set after the first synthesis from the cell count
   * - ``MQ_DEPTH``
     - 4
     - miss-queue entries per bank, equal to the request credits of a bank
   * - ``FILL_CREDITS``
     - 2
     - fill beats that a bank can buffer

Addressing
----------

A line address has 30 bits. Bits [1:0] select the bank, bits [7:2] the set and bits [29:8] are the 22-bit tag. Inside
a bank the line address is 28 bits, ``{tag, set}``. The host byte address is ``{line_address, 6'b0}``. Sector ``s`` of
a line is bytes ``16*s`` to ``16*s+15`` and is carried on bits ``[128*s +: 128]`` of every 512-bit bus. A 256-bit beat
``k`` carries sectors ``2k`` and ``2k+1``, the lower sector on bits [127:0].

A tag word is 28 bits: ``{parity, dirty[3:0], valid, tag[21:0]}``, with bit 27 the even parity over bits [26:0], so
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
     - the top level; wiring, shared-bus OR merge of the eviction and miss buses, scan ports
   * - ``ctx_clock_reset``
     - top
     - divide-by-two register clock, reset synchronizers, test bypass
   * - ``ctx_request_port``
     - top
     - two-entry skid buffer; ``req_ready`` from a register, gated by the raw ``rst_n``
   * - ``ctx_steering``
     - top
     - request credits, slot grants, request bus to the banks
   * - ``ctx_response_merge``
     - top
     - OR of the four bank response buses and the response output register
   * - ``ctx_victim_buffer``
     - top
     - victim tags, one-cycle lookup, allocation and merge, hit reads, fill bus, eviction and miss grants
   * - ``ctx_write_combiner``
     - top
     - drain selection and AXI4 write bursts
   * - ``ctx_host_master``
     - top
     - AXI4 read channel, refill tracking by ARID, R beats to the fill bus
   * - ``ctx_counters``
     - top
     - event counters on the core clock
   * - ``ctx_register_block``
     - top
     - AXI4-Lite slave on the register clock, configuration, error capture, interrupt
   * - ``ctx_bank``
     - partition
     - one bank: pipeline, tag and data macros, LRU, miss queue, eviction and fill buffers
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

The package ``ctx_pkg`` holds the shared widths, codes and types. Every other unit may be split into further
modules, one module per file, named ``ctx_<unit>_<part>``.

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

Each reset port passes a reset synchronizer of its own domain (``ctx_sync``): three non-scan flops with an
asynchronous clear, whose output is asserted at once and released on the third edge. Two further non-scan flops of
that domain retime the assertion too, and their output resets the domain's flops, which have synchronous resets. A
domain therefore sees its reset change only at its own clock edge, and a domain that is not in reset never samples a
flop that changes between edges. The raw reset ports are used only to force the handshake outputs of their domain low
from the moment of assertion: ``req_ready``, ``rsp_valid`` and the AXI4 valid and ready outputs for ``rst_n``, and the
AXI4-Lite valid and ready outputs and ``s_axil_irq`` for ``reg_rst_n``.

The divider is a flop that toggles on every ``clk`` edge. It has an asynchronous clear, driven while both resets are
asserted as seen through two synchronizers on ``clk`` (the core reset synchronizer and a second one for
``reg_rst_n``), so that a reset of one domain alone never stops the register clock. In mode ``shift`` (``test_mode``
high) a clock multiplexer gives the register domain ``clk`` in place of the divided clock, and the raw reset ports
replace the synchronized resets, so every flop shifts on one clock. The synchronizers and the divider are outside the
scan chains.

``rst_n`` resets the core domain: banks, steering, victim buffer, write combiner, host master and counters. Each bank
receives the synchronized reset through one registered stage of the top and registers it again at its pin. After the
release every bank clears its 64 tag sets, then returns its request and fill credits, and ``req_ready`` rises once
every bank has returned its first credit. ``reg_rst_n`` resets the register block alone. The minimum lengths and the
behaviour seen by the other domain are stated in the interface manual, section Resets.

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
     - same-set hazard, LRU and miss-queue checks
   * - 3
     - data macro inputs
     - bank
     - tag compare, parity, way choice, write enables
   * - 4
     - line register, the bank's response output register
     - bank, south edge
     - data macro read
   * - 5
     - response output register
     - top, west edge
     - cross-die wires, OR merge

A read hit accepted at edge 0 is on the response port from edge 5 and is sampled by the requester at edge 6.

Bank interface
--------------

Every bank port is registered next to its pin, inputs and outputs alike. Times are edges at the bank: an input is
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
     - core clock; synchronous active-low reset from the top
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan; ``scan_en`` is also the test enable of the bank's clock gates
   * - ``req_valid``
     - in
     - a request for this bank; the other request fields are shared by all banks
   * - ``req_write``, ``req_addr[27:0]``, ``req_mask[3:0]``, ``req_id[5:0]``, ``req_wdata[511:0]``
     - in
     - the request; ``req_addr`` is the bank line address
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
     - a read response; all zero while ``rsp_valid`` is low
   * - ``miss_req``
     - out
     - a miss message waits to be sent
   * - ``miss_grant``
     - in
     - the victim buffer lets this bank send one miss message
   * - ``miss_valid``, ``miss_addr[27:0]``, ``miss_slot[1:0]``
     - out
     - the miss message; all zero while ``miss_valid`` is low
   * - ``evict_req``
     - out
     - an eviction waits to be sent
   * - ``evict_grant``
     - in
     - the victim buffer lets this bank send one eviction
   * - ``evict_valid``, ``evict_addr[27:0]``, ``evict_mask[3:0]``, ``evict_beat``, ``evict_data[255:0]``
     - out
     - an eviction beat; all zero while ``evict_valid`` is low
   * - ``fill_credit``
     - out
     - one-cycle pulse returning one fill credit
   * - ``fill_valid``
     - in
     - a fill beat for this bank; the other fill fields are shared by all banks
   * - ``fill_slot[1:0]``, ``fill_beat``, ``fill_error``, ``fill_data[255:0]``
     - in
     - the fill beat; ``fill_slot`` is the miss-queue entry of the primary miss
   * - ``inject_parity``
     - in
     - one-cycle pulse: the bank's next tag write stores the inverted parity bit
   * - ``event_read_hit``, ``event_read_miss``, ``event_write_hit``, ``event_write_miss``,
       ``event_dirty_evict``, ``event_parity_error``, ``event_lost_data``
     - out
     - one-cycle pulses, one per event
   * - ``event_addr[27:0]``
     - out
     - bank line address of a parity error or lost line, valid with its event, else zero

Slot kinds are ``2'd0`` none, ``2'd1`` internal (an operation that returns no response: a fill beat, an eviction
read, a tag write, a write-miss data write) and ``2'd2`` response (a replayed read, which returns a response). Kind
``2'd3`` is never used.

Requests and credits
~~~~~~~~~~~~~~~~~~~~

After reset the top holds no credit for any bank. Once its tag sets are clear, a bank pulses ``req_credit`` once for
each of its ``MQ_DEPTH`` request credits and ``fill_credit`` once for each fill credit. The top sends a request to a
bank only while it holds a request credit for that bank, and each request uses one. A credit pulse driven from edge
``m`` may pay for a request that the bank captures at edge ``m+2`` or later. A bank returns the credit of a request
once the request needs no further resource of the bank: for a hit that needs no tag write, at its tag compare; for a
request that takes a miss-queue entry, when the entry is freed. The bank sizes its tag write buffer and other buffers
from this rule, so that it never stalls after its input register.

Slots
~~~~~

A bank asks for one slot at a time per cycle: ``slot_req`` driven from edge ``n`` asks for one slot of that kind.
``slot_grant`` captured at edge ``n+2`` answers it, with the same kind (granted) or zero (refused). A refused request
is withdrawn, and the bank asks again. The granted operation enters the bank's pipeline exactly as a request captured
at edge ``n+2`` would. The top guarantees:

- when ``slot_grant`` is not zero at edge ``t``, ``req_valid`` of that bank is low at edge ``t``;
- at every edge, at most one bank in total captures either a read request or a response-kind grant, so that bank
  responses never meet on the response bus;
- a grant is never given without a request two edges earlier.

Bank operations have priority over new requests to the same bank. A replayed read has priority over a new read.

Responses
~~~~~~~~~

A read request or response-kind slot captured at edge ``t`` drives its response from edge ``t+3`` for one cycle,
unless the read misses, in which case the bank drives nothing at ``t+3`` and responds later through a response slot.
The top ORs the four response buses and registers the result at edge ``t+4``, at the west edge. ``rsp_valid`` on the
port is that register ANDed with the raw ``rst_n``.

Miss messages and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``miss_req`` is high while at least one miss message may be sent. A ``miss_grant`` captured at edge ``g`` makes the
bank drive one message from edge ``g+1`` for one cycle. ``miss_req`` driven from edge ``g+1`` already accounts for
that message. A grant that finds nothing to send is ignored, and ``miss_valid`` stays low.

``evict_req`` is high while an eviction waits in the bank's eviction buffer. An ``evict_grant`` captured at edge ``g``
makes the bank drive beat 0 (sectors 0 and 1) from edge ``g+1`` and beat 1 (sectors 2 and 3) from edge ``g+2``, both
with the same ``evict_addr`` and ``evict_mask``. ``evict_req`` driven from edge ``g+1`` already accounts for it. A
grant that finds no eviction waiting is ignored.

The victim buffer grants at most one bank a miss message and at most one bank an eviction in each cycle, spaces its
eviction grants two cycles apart so that beats never meet on the shared bus, and grants a bank again only once it has
seen that bank's request as driven after the earlier grant took effect. It grants an eviction only while it has room
for a new entry.

A bank sends its evictions and miss messages in the order of the misses that caused them, each eviction before the
miss message of its own miss, and a miss message only after every eviction caused by an earlier miss of that bank has
been sent. A full-line write miss sends an eviction if its victim is dirty, but no miss message.

Fills
~~~~~

The top sends a fill beat to bank ``b`` only while it holds a fill credit for that bank, and each beat uses one. The
bank keeps the beat in its two-beat fill buffer until it is written through an internal slot, and pulses
``fill_credit`` when the beat leaves the buffer. Beat 0 of a fill always arrives before its beat 1. Beats of fills of
different slots may interleave. A refill whose R response reports an error on any beat sets ``fill_error`` on every
later beat of that fill, and the bank treats the fill as failed if either beat has ``fill_error``.

Miss handling in the bank
~~~~~~~~~~~~~~~~~~~~~~~~~

On a miss the bank allocates a miss-queue entry and a way: an invalid way first, else the pseudo-LRU way, and never a
way that any miss-queue entry still refers to (a fill awaited, write data waiting, or secondary misses waiting). A
request to a line that already has a miss-queue entry is a secondary miss, takes an entry of its own and waits for
its primary. A dirty victim line is read in the miss's own data cycle, or in a later internal slot if the eviction
buffer is full, and a write-miss data write to that way waits until the old line has been read out. Once the fill has
been written, the waiting reads of the line are replayed through response slots in acceptance order, and the waiting
writes are written through internal slots in acceptance order, so that every request to the line takes effect in the
order in which it was accepted. A fill with an error leaves the way invalid, returns ``rsp_error`` to every read
waiting on the line, and drops the writes waiting on it.

A lookup that finds bad parity in any way of its set invalidates that way without a writeback, returns ``rsp_error``
to a read and pulses ``event_parity_error``, or ``event_lost_data`` if the way was dirty, with the line address.

Victim buffer
-------------

The victim buffer holds ``VB_DEPTH`` entries, each with a 30-bit line address, a valid bit, a dirty mask and its
drain state in flops, and its data in two fakeram7_64x256 macros at the entry's index: beat 0 in macro 0 and beat 1
in macro 1. Every data access is two beats, macro 0 in one cycle and macro 1 in the next, and at most one access starts
in each cycle, so allocations, hit reads and drain reads never collide.

The buffer takes one miss lookup per cycle. The lookup compares the line address against every valid entry, whatever
its drain state, and against an allocation made in the same cycle. A hit sends the line to the bank as two fill beats
and keeps the entry. A hit on an allocation made in the same cycle is a hit. A miss issues a refill with ARID
``{bank, miss_slot}``. An eviction whose line is already in the buffer merges into its entry: the new line replaces
the data and the dirty masks are ORed. Otherwise it allocates a free entry. An allocation takes effect for lookups in
the cycle in which beat 0 arrives.

The write combiner drains the oldest entry when the occupancy reaches the drain threshold (saturated at
``VB_DEPTH``), and also whenever the buffer is full or an eviction waits. A drain is one AW with ``AWLEN`` 1 and two W
beats with every strobe set. An entry stays visible to lookups until its write response. It is freed then, unless a
hit read of it is still pending or an eviction merged into it after its data was read for the burst (a merge in the
cycle of the response counts as later). In that case it is kept and, if merged, drained again. An error response on
B is counted and captured, and the entry then follows the same rule. A refill of a line is therefore never issued
while a writeback of that line is outstanding, and at most one write burst of a line is outstanding at a time.

Host master
-----------

Refills use ARLEN 1, ARSIZE 32 bytes, INCR bursts and ARID ``{bank, miss_slot}``. R beats go straight to the fill bus
of their bank, and RREADY is high only while the beat can be placed on the fill bus with a fill credit. Write bursts
use 16 write IDs. Both channels keep the ARESETn rule: ``rst_n`` resets the interface, so no transaction survives it.

Register block and counters
---------------------------

The counters run on the core clock and are reset by ``rst_n``. The register block runs on the register clock and is
reset by ``reg_rst_n``. It reads the counters directly, as synchronous paths of one core period. Error events pass
from the core domain to the capture register by a toggle handshake whose two halves each reset to the other half's
value, so that a reset of either domain alone neither loses a held error nor makes a false one. The register map is
given in the interface manual, section Registers.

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
     - request and response pins on M4 and M6; request port, response merge and response register beside them
   * - southwest corner
     - ``clk``, resets, ``reg_clk_out``, ``s_axil_*``; clock divider, reset synchronizers, register block
   * - south edge, west half
     - test pins
   * - strip, middle
     - request bus (west to east), response bus and fill bus (east to west), eviction and miss buses (west to east),
       repeaters, event pipeline
   * - strip, east
     - victim buffer tags, its two macros, write combiner, host master
   * - southeast corner
     - AXI4 port registers; revision A pins on the east edge at strip height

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
     - 825 inputs and 887 outputs on the south edge; M3 every second track (0.072 um) and M5 every second track
       (0.096 um) give about 3,000 places on 126 um
     - about 1,710
   * - top west pins
     - 555 request and 520 response pins; M4 every second track (0.096 um) and M6 every second track (0.128 um) give
       about 2,150 places on 118 um
     - 1,075
   * - die
     - four partitions of 126 um with three channels of 8 um and two side margins; partition height 146 um and a
       strip of 118 um
     - about 536 x 268 um

Timing budgets
~~~~~~~~~~~~~~

Every partition port is registered at its pin. The partition's constraints give the top 650 ps of each cycle between
a partition pin and the top's register, and keep 350 ps inside the partition. The longest top paths are the request
bus from the request port register to bank 3's input pins and the response bus from bank 3's output pins to the
response register, each about 600 um on M6 with repeaters, within one cycle. A read hit is on the response port six
cycles after its acceptance, against the limit of nine, and the three spare cycles are held for retiming of those
paths. The request port registers stand next to their pins and keep at least 150 ps of setup slack at the 400 ps
budget, which leaves 30 ps at the 520 ps budget of revision B.

Clock budget
~~~~~~~~~~~~

The clock enters at the southwest corner. A trunk on M6 and M7 at double width and spacing runs east along the strip
just below the partitions, buffered about every 150 um, with a tap under each partition's clock pin and leaf trees for
the top's registers. The top delivers the clock to the partitions' clock pins earlier than to its own registers by
the partition's own insertion delay, so that the flat skew stays within 100 ps. At the slow corner the budget is
230 ps from ``clk`` to the farthest partition pin and 250 ps inside the partition, which leaves about 115 ps of the
595 ps limit for the spread of the leaves, counted as the mean arrival plus half the skew. Port registers of each
clock are held within 30 ps of their mean. The divider sits at the root, and the register clock's leaves are local to
the southwest corner, within 714 ps.

Power grid
~~~~~~~~~~

The partition's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The macros' M4 supply pins
join M5 through macro grids. The top has M7 straps over the whole die as its supply pins, joined to the partitions' M6
pins and to the strip's own M5 and M6 straps. The static drop limit of 3% is shared out as 2.0% in the partition and
1.0% in the top, because the drops of the two levels add. The SRAM powers of the requirements are added to each
macro: 4 mW for each fakeram_256x128, 1 mW for each fakeram7_64x28 and 5 mW for each fakeram7_64x256.
