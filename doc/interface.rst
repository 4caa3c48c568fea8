Interface manual
================

``ctx_cache`` is a connection-context cache of 64-byte lines in front of host memory. It takes reads and sector
writes on a valid/ready request port, returns read responses tagged with the request's ID, writes dirty lines back
and fetches missing lines over an AXI4 master, and has AXI4-Lite registers for configuration, counters and error
capture. Signals are active high unless their name ends in ``_n``. Every port but ``clk`` and the resets is sampled
and driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, also the ARESETn of the AXI4 master interface
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register block reset
   * - ``reg_clk_out``
     - out
     - 1
     -
     - the register clock, ``clk`` divided by two
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - request handshake
   * - ``req_write``
     - in
     - 1
     - ``clk``
     - 1 for a sector write, 0 for a read
   * - ``req_line_addr``
     - in
     - 30
     - ``clk``
     - line address
   * - ``req_sector_mask``
     - in
     - 4
     - ``clk``
     - sectors written by a write, ignored for a read
   * - ``req_id``
     - in
     - 6
     - ``clk``
     - tag returned with the response of a read
   * - ``req_wdata``
     - in
     - 512
     - ``clk``
     - write data, sector ``s`` on bits ``[128*s +: 128]``
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a read response, with no backpressure
   * - ``rsp_id``, ``rsp_rdata``, ``rsp_error``
     - out
     - 6, 512, 1
     - ``clk``
     - the read's ``req_id``, the line and an error flag, all zero while ``rsp_valid`` is low
   * - ``m_axi_aw*``
     - out/in
     -
     - ``clk``
     - AXI4 write address: ``awvalid``, ``awready``, ``awid[3:0]``, ``awaddr[35:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``
   * - ``m_axi_w*``
     - out/in
     -
     - ``clk``
     - AXI4 write data: ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
   * - ``m_axi_b*``
     - in/out
     -
     - ``clk``
     - AXI4 write response: ``bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
   * - ``m_axi_ar*``
     - out/in
     -
     - ``clk``
     - AXI4 read address: ``arvalid``, ``arready``, ``arid[3:0]``, ``araddr[35:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``
   * - ``m_axi_r*``
     - in/out
     -
     - ``clk``
     - AXI4 read data: ``rvalid``, ``rready``, ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - in/out
     -
     - ``reg_clk_out``
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
       ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``s_axil_irq``
     - out
     - 1
     - ``reg_clk_out``
     - high while an enabled error capture is held
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``clk``
     - both 0 in functional mode and both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains, with ``scan_out`` low while ``scan_en`` is low

The register clock's edges fall on every second rising edge of ``clk``. The AXI4-Lite ports are timed against
``reg_clk_out``.

Requests
--------

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high.
``req_ready`` comes from a register and does not depend on ``req_valid``. A requester may hold a request with
``req_valid`` high while ``req_ready`` is low, and may also withdraw it. A read returns exactly one response. A write
is posted and returns nothing. A write with an empty sector mask changes no data, but it is otherwise handled as a
write, so it may allocate the line and fetch it from host memory.

A response has ``rsp_id`` equal to the ``req_id`` of its read. Responses return out of order: a read that hits in a
bank can overtake an earlier read that missed. Two reads with the same ``req_id`` that are outstanding together give
two responses whose order is free, so a requester that needs to match them uses distinct ids.

Each bank holds its lines in 64 sets of four ways, and a line is held only in its own set (specification, section
Addressing). A miss replaces an invalid way of its set if there is one, else the tree pseudo-LRU way (specification,
section Way choice), which is not always the least recently used line. A way that a waiting miss holds is never
chosen.

Order on one line
~~~~~~~~~~~~~~~~~

Requests to one line take effect in the order in which they were accepted. A read returns, for each sector, the data
of the last write to that sector accepted before the read, or the line's contents in host memory if there is none.
Writes accepted after the read never show in its response, whatever the order of hits, misses, evictions and refills
behind them. Requests to different lines are independent, and the order in which their effects reach host memory is
free.

Two error cases change what a read of the line returns.

- After an error response on R for a refill of a line, every read and write of the line that was accepted at or
  before the edge at which the refill's first beat with an error leaves the master's read buffer is failed, wherever
  it waits. That edge is at least one cycle after the beat's handshake on R. A failed read returns ``rsp_error`` with
  zero data, and a failed write is dropped. A request of the line accepted in the few cycles after that edge, until
  the refill's last beat enters its bank's pipeline, is either failed in the same way or sees the line fetched again,
  and which of the two is free. Every later request sees the line fetched again. The next read of the line then
  returns host memory's data with the writes applied that were accepted after the failure and not failed.
- After an error response on B for a write burst of a line, each sector that has not been written since the eviction
  whose data the burst carried holds either the data of the failed burst or the data that host memory returns. Which
  of the two a read returns is free, and it may change from one read to the next, because a bank can still hold the
  failed burst's data as a clean copy until that copy is replaced. A write to the sector after the error response
  defines it again.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A read accepted at edge 0 that hits in its bank, with no other bank operation in its way, has ``rsp_valid`` high at
edge 6. The limit is 9. The port accepts one request per cycle, 64 GB/s at 1.0 GHz, while requests hit and are spread
over the banks. A bank with ``k`` misses outstanding takes at most ``4 - k`` requests in any five cycles. Requests wait
for their bank in order in a two-entry buffer of the port, which accepts up to two requests beyond that. While the
oldest request waits for its bank, requests to every bank wait behind it. A burst of requests to one bank, or misses,
therefore lower the rate. After ``rst_n`` is released, ``req_ready`` stays low until every bank has cleared its tags,
for about 75 cycles.

Errors on the request port
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rsp_error`` is set, with ``rsp_rdata`` zero, for a read that a failed refill fails (an error response on R) and for
a read whose set held a tag word with bad parity. When a refill fails, every read and write of the line accepted
at or before the edge at which the refill's first beat with an error leaves the master's read buffer is failed,
whether it waits in its bank or in the request port, and a failed write is dropped. A request of the line accepted
in the few cycles after that edge may be failed too or may see the line fetched again (section Order on one line). A
way with bad parity is invalidated without a writeback, so a dirty line in it is lost. A write whose set held the bad
word is not refused, and it takes effect as on any other line. The next read of a lost line returns the line as the
victim buffer holds it, if it does, or else host memory's data, with the later writes applied. Every such event is
counted and may be captured (section Registers).

Host memory master
------------------

The master follows AXI4. Every transaction is one 64-byte line at a 64-byte aligned address ``{line_address,
6'b0}``, in two 32-byte beats of an INCR burst, with ``arlen`` and ``awlen`` 1, ``arsize`` and ``awsize`` 5, ``arburst``
and ``awburst`` 1, lock 0, cache ``4'b0011`` and prot ``3'b000``. Beat 0 carries bytes 0 to 31 of the line.

.. list-table::
   :header-rows: 1

   * - rule
     - statement
   * - refill IDs
     - ``arid`` is ``{bank, slot}``, with ``bank`` the line address modulo 4 and ``slot`` a miss-queue entry. An
       ``arid`` is reused only after both beats of its earlier refill have been received.
   * - refill order
     - A refill of a line is never issued while a write of that line is outstanding (from ``awvalid`` to its
       ``bvalid``).
   * - write bursts
     - Every W beat has ``wstrb`` all ones, and the W beats of a burst follow its AW order. At most one write of a line
       is outstanding at a time. The 16 write IDs may complete in any order.
   * - write issue
     - The AW of a burst is issued only after the AW and both W beats of the previous burst have been accepted, so one
       burst is sent at a time and at most one starts in any five cycles (12.8 GB/s).
   * - read data
     - R beats of different IDs may interleave. ``rready`` comes from a register and is high while the master's
       two-beat read buffer has room, and it may be low for any number of cycles.
   * - errors
     - ``rresp`` SLVERR or DECERR on either beat makes the refill fail (section Errors on the request port).
       ``bresp`` SLVERR or DECERR is counted and captured, and the failed burst is not retried. A line that was
       evicted again during the burst is written again with its newer data. ``rresp`` and ``bresp`` EXOKAY count
       as OKAY.
   * - reset
     - ``rst_n`` is ARESETn, so the fabric port must be reset with it. ``awvalid``, ``wvalid``, ``arvalid``,
       ``bready`` and ``rready`` are low from the moment ``rst_n`` is asserted.

The master writes a line only when the victim buffer drains it. Dirty lines that stay in the banks are not written
back, and there is no flush command.

Registers
---------

The AXI4-Lite slave takes one read and one write at a time, with a 12-bit byte address of which bits [1:0] are
ignored. Writes obey ``wstrb`` byte by byte. A read or write of an address not listed returns SLVERR, and a write
there changes nothing. A write to a read-only register returns OKAY and changes nothing. ``awprot`` and ``arprot``
are ignored. Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43545801
     - identification and revision
   * - 0x004
     - ``PARAMS``
     - RO
     -
     - [7:0] ``VB_DEPTH``, [11:8] ``MQ_DEPTH``, [15:12] banks
   * - 0x008
     - ``DRAIN_THRESHOLD``
     - RW
     - ``VB_DEPTH/2``
     - [7:0] victim occupancy at which draining starts. Values above ``VB_DEPTH`` act as ``VB_DEPTH``, and 0 acts
       as 1. Draining also goes on below the threshold while a dirty eviction is refused for lack of room.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one bit per capture kind: [0] read error, [1] write error, [2] parity error, [3] lost data
   * - 0x010
     - ``ERROR_STATUS``
     - RW1C
     - 0
     - [0] captured, [3:1] kind, [5:4] bank, [8] overflow. Writing 1 to bit 0 clears the capture, kind, bank and
       overflow.
   * - 0x014
     - ``ERROR_ADDR``
     - RO
     - 0
     - [29:0] line address of the last captured error, kept after the capture is cleared. For a parity error the
       address is the bad word's own tag with its set and bank, so a bad word of an invalid way gives tag 0.
   * - 0x018
     - ``PARITY_INJECT``
     - WO
     -
     - writing bit 0 as 1 arms a one-time parity flip in bank [5:4], and reads return 0
   * - 0x01C
     - ``VB_OCCUPANCY``
     - RO
     - 0
     - [7:0] valid victim entries
   * - 0x020
     - ``READ_HITS``
     - RO
     - 0
     - reads that hit in a bank
   * - 0x024
     - ``READ_MISSES``
     - RO
     - 0
     - reads that missed in a bank, secondary misses, reads that found bad parity and reads that the request port
       fails for a failed refill included
   * - 0x028
     - ``WRITE_HITS``
     - RO
     - 0
     - writes that hit in a bank
   * - 0x02C
     - ``WRITE_MISSES``
     - RO
     - 0
     - writes that missed in a bank, and writes that the request port drops for a failed refill
   * - 0x030
     - ``DIRTY_EVICTIONS``
     - RO
     - 0
     - dirty lines sent to the victim buffer
   * - 0x034
     - ``VICTIM_HITS``
     - RO
     - 0
     - miss lookups that hit in the victim buffer
   * - 0x038
     - ``REFILLS``
     - RO
     - 0
     - refills issued, one per AR handshake, each counted at the second core clock edge after its handshake
   * - 0x03C
     - ``WRITEBACKS``
     - RO
     - 0
     - write bursts issued, one per AW handshake, each counted at the second core clock edge after its handshake
   * - 0x040
     - ``READ_ERRORS``
     - RO
     - 0
     - refills that failed, each counted at the second core clock edge after its first beat with an error leaves
       the read buffer for its bank
   * - 0x044
     - ``WRITE_ERRORS``
     - RO
     - 0
     - write bursts that failed
   * - 0x048
     - ``PARITY_ERRORS``
     - RO
     - 0
     - tag words found with bad parity. The tag words of the dirty lines counted in ``LOST_DATA`` are included.
   * - 0x04C
     - ``LOST_DATA``
     - RO
     - 0
     - dirty lines invalidated for bad parity

The counters count on the core clock, wrap at 2^32, and are cleared by ``rst_n`` only. A read returns a value that
the counter held at some edge between the read's address handshake and its data handshake.

Error capture codes in ``ERROR_STATUS[3:1]`` are 1 read error, 2 write error, 3 parity error of a clean line and 4 lost
data (parity error of a dirty line). The first error after the capture is cleared is captured with its kind, bank and
line address. An error that comes while a capture is held sets the overflow bit and is only counted. An error that
comes while an earlier one is on its way to the register block is never captured. It sets the overflow bit if a
capture is held when it arrives, and is otherwise only counted. When several errors come in one cycle, the first in
this order is captured and the others set the overflow bit: read error, write error, then for each bank from 0 its lost
data and its parity error. ``s_axil_irq`` is high while a capture is held whose kind is enabled in ``IRQ_ENABLE``.

An armed parity flip makes the next tag write of that bank store its words with inverted parity. That happens when a
line is installed, a clean sector is first written, or a line is invalidated. A tag write carries one word, or several
when changes to more than one way of a set were waiting together. The next lookup of that set then finds the bad word,
as described in section Errors on the request port, unless a tag write of that way replaces it first, as an install
into the way does. A second arm before the flip has been used has no further effect.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what the other domain sees meanwhile
   * - ``rst_n``
     - 8 cycles of ``clk``
     - banks (all lines are lost, dirty ones too), steering, victim buffer (its lines are lost), write combiner, host
       master and counters
     - The registers keep working and the capture is kept. Counters and ``VB_OCCUPANCY`` read 0, and a parity arm
       is lost.
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk_out`` (16 of ``clk``)
     - the register block: configuration and ``ERROR_ADDR`` to their reset values, the capture and ``s_axil_irq``
       cleared
     - The core keeps running with the reset values of the configuration. Errors meanwhile are counted but not
       captured.
   * - both
     - 16 cycles of ``clk``
     - all of the above, required at power-up
     -

``clk`` must run throughout. Each reset is asserted asynchronously and may be released at any time. From the moment
``rst_n`` is asserted, ``req_ready``, ``rsp_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
``m_axi_bready`` and ``m_axi_rready`` are low. From the moment ``reg_rst_n`` is asserted, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid`` and ``s_axil_irq`` are low. A request or a
register access that a requester keeps offering is accepted in the first cycle in which its ready rises again. An AXI4-Lite
transfer that was under way when ``reg_rst_n`` was asserted is lost, and the host must not rely on its response. A
``rst_n`` alone never stops ``reg_clk_out``, and a ``reg_rst_n`` alone never disturbs the core.

Test mode
---------

While ``test_mode`` is high the register block is clocked by ``clk`` through the register clock multiplexer, and each
reset port reaches the flops of its domain directly, in place of the synchronized reset. The 16 chains shift from
``scan_in`` to ``scan_out`` at up to 100 MHz while ``scan_en`` is high (shift), and every flop takes its functional
data at a ``clk`` edge while ``scan_en`` is low (capture). ``scan_out`` bit ``k`` is chain ``k``, which runs from
``scan_in`` bit ``k`` through chain ``k mod 4`` of bank ``k div 4`` and then through flops of the top.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``, ``reg_rst_n``
     - 1
     - 1
   * - ``clk``
     - at most 100 MHz
     - at most 100 MHz

``test_mode`` changes only while ``clk`` is stopped, and ``scan_en`` only between ``clk`` pulses. ``rst_n`` and
``reg_rst_n`` must be held high from before ``test_mode`` rises until after it falls. The flops that they reach then
behave as follows.

- The top's scan flops that have a reset take it synchronously, and in test mode that reset is the port itself. Held
  high, it leaves each flop to its scan data in shift and to its functional logic in capture. Their reset logic is
  therefore not exercised by scan patterns.
- Each bank takes its reset from a scan flop of the top (``bank_rst_n_q``), so inside the banks the reset is scan data
  like any other. It changes at every shift edge, and each pattern sets its value for capture.
- The reset synchronizers, their retiming flops and the divider are outside the chains, and in test mode nothing
  reads their outputs. Their asynchronous clears stay released, the synchronizers fill with ones within three ``clk``
  edges, and the divider toggles but clocks nothing.
- ``req_ready``, ``rsp_valid`` and the AXI4 and AXI4-Lite handshake outputs, which an asserted reset forces low,
  follow their registers.

The constraints of mode ``shift`` rely on this rule. They hold both resets at 1, so that mode has no recovery or
removal check at the synchronizers' clears and times no path from a reset port. A scan test needs no reset
beforehand. Afterwards every flop holds the state of the last pattern, so both resets must be asserted together with
``test_mode`` and ``scan_en`` low, as at power-up (section Resets), before the block is used.
