Protocol models
===============

The ordering and free rules of the miss path are model-checked in two Murphi models under ``murphi/``. The message
model (``ctx_messages.m``) follows the request port's buffer, one bank, the victim buffer, the write combiner and host
memory as atomic messages. The pipeline model (``ctx_pipeline.m``) follows the same units one core clock cycle at a
time, with the bank's input, compare and data stages and the victim buffer's one-cycle lookup. Both are checked with
Rumur, an explicit-state checker, at the smallest size at which requests collide on one line, one set, one way and one
victim entry.

``make -C murphi model`` generates each verifier with ``rumur --pack-state off``, compiles it with ``-O2 -mcx16`` and
runs it with a limit of 300 s. The two models run on four threads. The variants run on one thread, so that each
reports the same first counterexample in every run, except ``allocation_bypass``, whose counterexample lies 24 cycles
deep and which runs on four threads to stay well inside the limit. It has reported the same failure in every run made,
though not always along the same path. Build products go to ``build/murphi/``, or to the folder given in ``BUILD``.
The target passes only if both models report no error and every variant listed below fails with its own message. A
verifier that runs out of time, crashes or cannot be built fails the target.

Each ordering, allocation and free rule that the design review added to the plan, and each bypass and stall that
the plan states, is a constant in its model (``FIX_...``). A variant is the model with one of these constants set to false, and shows the counterexample that the
rule prevents.

Message model
-------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - banks
     - 1
     - 4
   * - sets, ways
     - 1 set of 2 ways
     - 64 sets of 4 ways
   * - lines
     - 3, all in that set
     - 2\ :sup:`30`
   * - sectors per line
     - 2, one fill beat each
     - 4, two per fill beat
   * - miss-queue entries
     - 2
     - 4
   * - request credits
     - 2, one per miss-queue entry
     - 4, one per miss-queue entry
   * - request port buffer
     - 2 requests
     - 2 requests (head and skid registers), shared by the four banks
   * - eviction buffer
     - 1 line
     - 1 line
   * - victim entries
     - 2 (1 in variant ``drain_when_full``)
     - 32
   * - requests, writes, error responses
     - 5, 2, 1 (no writes in variant ``port_held_fails``)
     - unbounded

Three lines in one set of two ways are the fewest with which a miss can evict a dirty line while another miss of the
set is outstanding. Two miss-queue entries are the fewest with which a miss can meet an earlier miss of its bank.
Two held requests behind two credits let a failed refill meet a read and a write of its line in the port, or a failed
request ahead of or behind one that is kept. Five requests reach every counterexample below.

Contents
~~~~~~~~

Requests are accepted at the port in order. A request goes straight on into the bank while no request is held and the
bank holds a request credit. Otherwise it waits in the port's buffer, and the oldest held request enters the bank in
any later step in which a credit is free. The bank has one credit per miss-queue entry, and a hit, which completes at
once, gives its credit back in the same step. The value that a write stores and the value that a read must return are
fixed when the request is accepted. A request to a line with a miss-queue entry becomes a secondary miss, and the
waiting requests of a line take effect in acceptance order when its primary completes. A primary miss takes an invalid
way first, else any way that the allocation rule allows, so every order of the pseudo-LRU bits is covered. A dirty
victim is read into the eviction buffer in a separate step, oldest miss first, which covers a read deferred by any
number of cycles. A write-miss data write, the eviction, the miss message, the victim-buffer lookup, a hit read, the
drain, the write response and the refill response are each one step, taken in any order that the rules allow. Write
and refill responses may be OKAY or an error. The drain threshold register starts at any value from 1 to
``VB_DEPTH + 1``.

A refill error is one step. It leaves the way invalid and fails the miss-queue entries of the line, so that reads get
``rsp_error`` and writes are dropped. In the same step the port fails the requests of the line that it holds
(``FIX_PORT_HELD_FAILS``). It answers a held read with ``rsp_error`` itself and drops a held write, and held requests
of other lines keep their order.

A request is held only while a refill of its own line is on its way from host memory and an error response can still
come. Any other request that the port would hold is accepted by the model only when it can enter the bank, and the
requests behind it wait unaccepted with it. Without a failure of its line, a held request takes effect exactly as one
accepted at the moment it enters the bank, because the port keeps order, so this moves only its acceptance. The restriction
takes the model from 9,801,432 states and 226 s, too close to the limit, to 4,510,830 states and 93 s.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - data
     - a read returns the value of the latest write to the line in the order of acceptance at the port, not of entry
       into the bank; once the bank is idle and the port empty, each line shows its latest value in the bank, else in
       the victim buffer, else in host memory
   * - data
     - a read accepted before a failed refill of its line, and waiting on it in the miss queue or in the port's
       buffer, returns ``rsp_error``, and a write accepted so is never applied
   * - data
     - host memory is never written with an older value or with another line's data
   * - ownership
     - a line is held by at most one way and at most one victim entry
   * - ownership
     - a valid bank copy contains the data of the line's victim entry in every sector that it has not written since
       (checked in every state and at every merge)
   * - ownership
     - a victim entry is never freed while it holds data that no burst has carried
   * - messages
     - a fill arrives only for a miss-queue entry that awaits one, and a victim fill comes from an entry that still holds
       the line; a write response arrives only for a draining entry
   * - order
     - a refill of a line is never issued while a writeback of that line is outstanding
   * - order
     - a miss message of a line is never sent while an eviction of that line is still in the bank
   * - deadlock
     - no state without an enabled rule other than the idle bank, and the idle bank with an empty port is reachable
       from every state (Rumur liveness)

After a write error frees an entry, the data of the failed burst may still sit in a clean bank copy, so the model
stops checking the value of that line. After a refill error, the expected value of the line is host memory's, with the
writes applied that are accepted after the failure.

Pipeline model
--------------

Sizes
~~~~~

One bank with one set of two ways, three lines of two sectors, two miss-queue entries, a tag write buffer of one word
per way, one eviction buffer, a fill buffer of two beats, one victim entry, four requests and one write. Writes are
either of sector 0 alone or of the whole line.

Contents
~~~~~~~~

One rule is one core clock cycle. In each cycle the steering either sends a request (while it holds a credit), grants a
slot that the bank has asked for, or does nothing. A granted slot carries one of the bank's own operations: a tag
write, a deferred victim read, a fill beat write, a write-miss data write or a replay of a waiting request. The host
side gives at most one of an eviction grant, a miss grant, a write response or a refill in each cycle, except that a
miss grant and a write response may meet.

.. list-table::
   :header-rows: 1

   * - stage
     - work in the model
   * - input register (edge 1)
     - the LRU bits and the miss-queue match are read for the request; a tag write writes the tag macro at the next
       edge
   * - tag macro read (edge 2)
     - the tag words are read from the macro
   * - compare (edge 3)
     - tag compare with forwarding of pending tag words, way choice, miss-queue and tag write buffer updates, LRU
       update, and the data macro access at the edge
   * - line register (edge 4)
     - a read response is checked, or a victim line enters the eviction buffer

A miss writes its way's tag word at allocation with the new tag, the valid bit clear and the write mask as dirty bits,
and sets the valid bit when its fill and write data are in. A tag word stays in the tag write buffer until the edge at
which it is written into the macro. The victim read of a dirty victim is made in the miss's own data cycle when the
eviction buffer is free, else in a later slot. Replays of the waiting requests of a line are made in acceptance order.

The victim buffer looks up one miss message per cycle against its entry and against an eviction whose beat 0 arrives
in that cycle. The eviction bus is given two register stages and the miss bus none, so that a lookup can meet the
allocation of its own line. A write response in the cycle of a lookup hit, or of a merge, is decided with that hit or
merge counted. One victim data access starts per cycle: an allocation, else a hit read, else a drain read.

Checks
~~~~~~

The pipeline model checks the data, ownership, message and order checks of the message model, except the checks of
error responses, and also that every miss chooses the way that the replacement policy names from the state in
acceptance order (an invalid way first, else the pseudo-LRU way, never a way that a miss-queue entry refers to).
Deadlock is a state whose every enabled rule leaves it unchanged (Rumur stuttering detection), apart from the idle
bank.

Results
-------

Figures are from ``make -C murphi model`` on the models as committed, from an empty build folder.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - message model
     - no error
     - 4,510,830
     - 13,382,364
     - 93 s
   * - pipeline model
     - no error
     - 5,044,045
     - 22,982,619
     - 97 s

Each variant removes one rule and fails as follows. The longest variant run took 63 s (``b_error_keeps_merge``, one
thread, 2,361,997 states), and ``allocation_bypass`` took between 8 s and 29 s on four threads. The whole target,
with its seventeen verifiers to generate and compile, took 9 minutes 11 seconds.

.. list-table::
   :header-rows: 1

   * - variant
     - rule removed
     - failure
     - counterexample
   * - ``eviction_order``
     - a miss message waits for every eviction of an earlier miss of the bank
     - stale read
     - dirty B in one way and clean A in the other; read C takes B's way and B's victim read is deferred; read B
       misses into A's way and sends its miss at once; host memory returns the old B
   * - ``way_barring``
     - allocation never takes a way that a miss-queue entry refers to
     - burst carries no line's data
     - full write B misses and its data waits; read C misses and takes B's way, which awaits no fill; the victim
       read sends that way's old bytes as B with every sector dirty
   * - ``write_after_victim``
     - a write-miss data write waits until the old line is read
     - host memory gets another line's data
     - write C of sector 0 misses into dirty B's way with B's victim read deferred; C's data is written first, and
       B's eviction carries C's sector
   * - ``hit_blocks_free``
     - a pending hit read blocks the free at the write response
     - fill from a freed entry
     - entry B is draining; read B misses and hits it; the write response frees the entry before the hit read starts
   * - ``b_error_keeps_hit``
     - an error response follows the same free rule, pending hit
     - fill from a freed entry
     - as above, with SLVERR on B
   * - ``b_error_keeps_merge``
     - an error response follows the same free rule, merge
     - entry freed with unwritten data
     - entry B is draining; full write B misses, and B is evicted again and merges; SLVERR on B frees the entry
   * - ``drain_when_full``
     - drain when full or when an eviction waits, threshold saturated
     - deadlock
     - one victim entry and a threshold of 2: the entry never drains, the next eviction waits, and the misses of the
       bank wait behind it
   * - ``port_held_fails``
     - the port fails the requests of a line that it holds when the line's refill fails (run without writes)
     - held read returns data
     - two reads of A take both credits and A's refill is issued; a third read of A waits in the port; the refill
       fails, and the held read enters the bank, misses, fetches A again and returns it without error
   * - ``port_held_drops``
     - the same rule, with writes
     - held write applied
     - as above, with a write of A sector 0 waiting in the port; after the failure it enters the bank, misses and
       writes its sector
   * - ``tag_forwarding``
     - pending tag words are forwarded to the compare stage
     - one line in two ways
     - the valid tag words of both ways still wait in the tag write buffer; read B, already valid in way 1, misses and
       takes way 0, which holds A
   * - ``lru_forwarding``
     - the LRU update of the operation ahead is forwarded
     - way choice differs from the policy
     - read A hits way 0, and read C one cycle later misses and takes way 0 as well
   * - ``miss_check``
     - the miss-queue match is made in the compare stage
     - one line in two ways
     - read A misses; a second read A in the next cycle finds no miss-queue entry in its input stage and allocates a
       second way
   * - ``fill_other_sectors``
     - a fill writes only the sectors that a write miss did not write
     - idle data is not latest
     - write A sector 0 misses; its data write comes first, and the fill overwrites sector 0 with host memory's data
   * - ``allocation_bypass``
     - a lookup hits an allocation made in the same cycle
     - bank copy lacks the entry's data
     - read B evicts dirty A; read A misses; A's lookup arrives in the cycle of A's beat 0, misses, and refills the old
       A from host memory
   * - ``writeback_match``
     - a lookup hit in the cycle of the write response blocks the free
     - fill from a freed entry
     - entry A is draining; A's lookup hits in the cycle of its write response, which frees the entry

The counterexample of ``port_held_fails`` takes eight steps.

#. Read A is accepted and enters the bank as a primary miss. It holds the first credit.
#. A second read A is accepted and enters as a secondary miss. It holds the second credit.
#. A's miss message is sent. The victim buffer does not hold A, so the refill is issued to host memory.
#. A third read A is accepted. The bank has no credit, so it waits in the port's buffer.
#. Host memory answers the refill with an error. The way stays invalid, the two reads in the miss queue get
   ``rsp_error``, and both credits return. Without the rule the held read is not failed.
#. The held read enters the bank. No miss-queue entry of A is left, so it is a new primary miss.
#. Its miss message is sent and a second refill of A is issued.
#. The refill returns host memory's line, and the read returns it without ``rsp_error``, although it was accepted before
   the failed refill.

The counterexample of ``port_held_drops`` takes the same first three steps, then holds a write of A sector 0 in the port
in step 4. After the failure in step 5 the write enters the bank as a primary miss, and its data write in step 7 puts
its sector into the way, although the write was accepted before the failure.

Decisions
---------

The models rest on these rules. Each is a rule of the specification, and each counterexample above is a directed
test of the testbench.

- A miss queue with no more entries than a set has ways always leaves a way that no entry refers to, so a miss never
  stalls for a way. With ``MQ_DEPTH`` 4 and four ways that holds, and the models assert it.
- The miss-queue line match of a request is made in the compare stage, or forwarded from the operation directly ahead,
  because an entry allocated at the edge at which the request leaves its input stage is not yet visible there.
- The way choice uses the LRU bits as updated by the operation directly ahead, and the tag compare uses every tag word
  that has not yet been written into the macro.
- A way's tag word is written at allocation with the new tag, valid clear and the write mask as dirty bits. It becomes
  valid when its fill and write data are in.
- A request to a line with a miss-queue entry is a secondary miss even when its tag compare hits, until every waiting
  request of the line has been replayed.
- Deferred victim reads are made in the order of the misses that caused them.
- A full-line write miss sends no miss message and does not look up the victim buffer. Its later eviction merges into
  an entry of the line with every sector dirty.
- A lookup hit in the cycle of a write response counts as a pending hit read, and a merge in that cycle counts as a
  merge after the burst read.
- An entry written back but kept for a pending hit read is freed when its last hit read starts, unless a merge has made
  it dirty again. A merged entry is drained again in its original age order.
- After a write error frees an entry, a read of its line may return the data of the failed burst (from a clean bank
  copy) or host memory's older data. The order is free.
- A request is judged against the requests accepted before it at the port, not against those that entered the bank
  before it. A read or write of a line that was accepted before a failed refill of that line and waits on it, in the
  miss queue or in the port's buffer, is failed.
- The port marks its held requests of the line in the step in which the refill fails. In the design it marks them two
  edges after the refill's first beat with an error leaves the read buffer, and a request that has already left the
  port reaches the miss queue within 2 cycles, ahead of the failed refill's last beat, which takes at least 7. Such a
  request fails in the bank, so a request accepted before the mark fails wherever it waits, as the single step of the
  model assumes.
- ``port_held_fails`` runs without writes, so that its first counterexample is the held read. With writes the shortest
  counterexample is the held write, which ``port_held_drops`` reports.

Not covered
-----------

The models leave out tag parity, the register block, resets, the AXI ID limits, and the bank's response slots and
request steering beyond one bank. The message model treats every transfer as one step and the two beats of a fill as
one message. The pipeline model has no error responses, one victim entry and one write, so it does not reach a merge
in the cycle of a write response, which needs five requests; the message model covers the merge rule only as an
ordering of steps. Slot grants in the pipeline model arrive any number of cycles after the bank wants them, which
covers the two-edge grant latency and refusals. Fill beats are placed in the fill buffer as a pair.

The message model has one bank behind the port's buffer, so it leaves out requests that wait for another bank's
credit. It holds a request only while a refill of its line can still fail, so a request is never held behind a request
of another line that no failure can reach. Because the refill error is one step, the few cycles between the port's
mark and the failed refill's last beat entering the bank's pipeline, in which a newly accepted request of the line is
either failed or sees the line fetched again, are not modelled. The
port's error response is not placed among the bank's responses, since the model checks values and not the order of
responses.
