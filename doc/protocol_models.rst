Protocol models
===============

The ordering and free rules of the miss path are model-checked in two Murphi models under ``murphi/``. The message
model (``ctx_messages.m``) follows one bank, the victim buffer, the write combiner and host memory as atomic
messages. The pipeline model (``ctx_pipeline.m``) follows the same units one core clock cycle at a time, with the
bank's input, compare and data stages and the victim buffer's one-cycle lookup. Both are checked with Rumur, an
explicit-state checker, at the smallest size at which requests collide on one line, one set, one way and one victim
entry.

``make -C murphi model`` generates each verifier with ``rumur --pack-state off``, compiles it with ``-O2 -mcx16`` and
runs it with a limit of 300 s. The two models run on four threads. The variants run on one thread, so that each
reports the same first counterexample in every run, except ``allocation_bypass``, whose counterexample lies 24
cycles deep and which runs on four threads to stay well inside the limit. It has reported the same failure in
every run made, though not always along the same path. Build products go to ``build/murphi/``. The target passes only if
both models report no error and every variant listed below fails with its own message. A verifier that runs out of
time, crashes or cannot be built fails the target.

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
   * - eviction buffer
     - 1 line
     - 1 line
   * - victim entries
     - 2 (1 in variant ``drain_when_full``)
     - 32
   * - requests, writes, error responses
     - 5, 2, 1
     - unbounded

Three lines in one set of two ways are the fewest with which a miss can evict a dirty line while another miss of the
set is outstanding. Two miss-queue entries are the fewest with which a miss can meet an earlier miss of its bank.
Five requests reach every counterexample below.

Contents
~~~~~~~~

Requests enter the bank only while it holds a miss-queue credit. A hit completes at once. A request to a line with a
miss-queue entry becomes a secondary miss, and the waiting requests of a line take effect in acceptance order when its
primary completes. A primary miss takes an invalid way first, else any way that the allocation rule allows, so every
order of the pseudo-LRU bits is covered. A dirty victim is read into the eviction buffer in a separate step, oldest
miss first, which covers a read deferred by any number of cycles. A write-miss data write, the eviction, the miss
message, the victim-buffer lookup, a hit read, the drain, the write response and the refill response are each one
step, taken in any order that the rules allow. Write and refill responses may be OKAY or an error. The drain threshold
register starts at any value from 1 to ``VB_DEPTH + 1``.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - data
     - a read returns the value of the latest write to the line in acceptance order; once the bank is idle, each line
       shows its latest value in the bank, else in the victim buffer, else in host memory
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
     - no state without an enabled rule other than the idle bank, and the idle bank is reachable from every state
       (Rumur liveness)

After a write error frees an entry, the data of the failed burst may still sit in a clean bank copy, so the model
stops checking the value of that line. After a refill error, the waiting writes are dropped and the expected value of
the line is host memory's.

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

Figures are from ``make -C murphi model`` on the models as committed, from an empty ``build/murphi/``.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - message model
     - no error
     - 3,435,408
     - 9,656,880
     - 111 s
   * - pipeline model
     - no error
     - 5,044,045
     - 22,982,619
     - 138 s

Each variant removes one rule and fails as follows. The longest variant run took 56 s (``b_error_keeps_merge``, one
thread), and ``allocation_bypass`` took between 10 s and 29 s on four threads. The whole target, with its fifteen
verifiers to generate and compile, took 12 minutes 15 seconds.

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

Not covered
-----------

The models leave out tag parity, the register block, resets, the AXI ID limits, and the bank's response slots and
request steering beyond one bank. The message model treats every transfer as one step and the two beats of a fill as
one message. The pipeline model has no error responses, one victim entry and one write, so it does not reach a merge
in the cycle of a write response, which needs five requests; the message model covers the merge rule only as an
ordering of steps. Slot grants in the pipeline model arrive any number of cycles after the bank wants them, which
covers the two-edge grant latency and refusals. Fill beats are placed in the fill buffer as a pair.
