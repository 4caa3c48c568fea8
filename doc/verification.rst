Verification
============

``ctx_cache`` is verified at the top level by one self-checking SystemVerilog testbench, ``ctx_cache_tb``, which
drives every port of the design and judges what it sees against the interface manual. The bank partition is tested
where it stands, as the four banks of the top, with the behavioural models of the three SRAMs in ``macros/``. The
testbench is built by Verilator under the bench check of ``signoff`` and runs once for each entry of the plusargs
list in ``designs/ctx_cache.json``. A run passes when its last line is ``BENCH PASS``, which the testbench prints
only if none of its units has counted an error. The ordering rules of the miss path were model-checked beforehand in
two Murphi models, and the two generated file cases are checked against a reference model in Python.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - role
   * - ``ctx_cache_tb``
     - ``tb/ctx_cache_tb.sv``, ``tb/ctx_cache_tb_tests.svh``
     - clock, resets, the runs, register access tasks, counter checks and the watchdog
   * - ``ctx_tb_requester``
     - ``tb/ctx_tb_requester.sv``
     - drives the request port from a queue with random bubbles, keeps the history of every line and checks every
       response
   * - ``ctx_tb_host_memory``
     - ``tb/ctx_tb_host_memory.sv``
     - AXI4 slave that holds host memory, with random stalls and latencies, injected errors and held write responses
   * - ``ctx_tb_axi_checker``
     - ``tb/ctx_tb_axi_checker.sv``
     - AXI4 protocol and the master rules of the interface manual
   * - ``ctx_tb_axil_master``
     - ``tb/ctx_tb_axil_master.sv``
     - AXI4-Lite master on ``reg_clk_out``, with random gaps before each handshake when a run asks for them
   * - ``ctx_tb_axil_checker``
     - ``tb/ctx_tb_axil_checker.sv``
     - AXI4-Lite protocol and the reset rules of the register port
   * - ``ctx_tb_pkg``
     - ``tb/ctx_tb_pkg.sv``
     - register map, line addresses and the data functions of the reference model

The AXI4-Lite master changes its outputs at the falling edge of ``reg_clk_out`` and samples ``ready`` there, because
the register clock is made inside the design and the simulator may order its flops after the testbench's processes.
A run that has not finished after 2,000,000 core clock periods fails on the watchdog.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - unit
     - rule
   * - read data
     - requester
     - Each sector of a read equals the last write to it accepted before the read, or host memory's contents if
       there is none. After an error response on B, a sector not written since may also hold the failed burst's
       data. A read that is expected to fail returns ``rsp_error`` with zero data.
   * - reference results
     - requester
     - In the file cases, every read also equals the reference model's expected word, error flag included.
   * - write bursts
     - requester
     - A burst carries a value that its line has held since the last ``rst_n``, never older than the value of the
       line's previous burst, and a line not written since that reset is never written back. After an error response
       on B, each sector is judged alone.
   * - request port
     - requester
     - ``rsp_id`` names an outstanding read and the response fields are zero while ``rsp_valid`` is low.
       ``req_ready``, ``rsp_valid`` and the response fields are low 1 ps after ``rst_n`` is asserted, and
       ``req_ready`` is low at every edge while ``rst_n`` is low.
   * - AXI4 master
     - AXI4 checker
     - Valid is held until ready with a stable payload. Every burst has two 32-byte INCR beats at a line address
       with cache ``4'b0011`` and every strobe set, and ``wlast`` only on beat 1. An AW follows both W beats of the
       previous burst, one write of a line is outstanding at a time, ``arid`` carries the bank and is not reused
       before both beats of its refill, and no refill of a line is issued while a write of it is outstanding.
       B and R beats come only for outstanding transactions. Valid and ready outputs are low from the assertion of
       ``rst_n``.
   * - AXI4-Lite slave
     - AXI4-Lite checker
     - B and R are held with a stable payload until ready and come only after their requests. Ready, valid and
       ``s_axil_irq`` are low from the assertion of ``reg_rst_n``.
   * - counters
     - ``ctx_cache_tb``
     - Since the last ``rst_n``, read hits and misses add up to the reads accepted, and write hits and misses to the
       writes. ``REFILLS`` and ``WRITEBACKS`` equal the AR and AW transfers, ``READ_ERRORS`` and ``WRITE_ERRORS``
       the injected errors, ``PARITY_ERRORS`` and ``LOST_DATA`` the bad tag words that lookups have found, and
       ``VB_OCCUPANCY`` never exceeds ``VB_DEPTH``.
   * - clocks and test outputs
     - ``ctx_cache_tb``
     - ``reg_clk_out`` changes in every cycle of ``clk`` while either domain is out of reset, and is low once both
       resets have been asserted for 8 cycles. ``scan_out`` is zero in functional mode.
   * - design assertions
     - RTL
     - The immediate assertions in the response merge, the bus merge, the host master and the victim data hold in
       every run. Two banks never drive the response bus, the eviction bus or the miss bus in one cycle.

Host memory
~~~~~~~~~~~

The memory model returns the initial contents of a line from a function of its address, the same as in the reference
model, until a write burst with an OKAY response replaces them. Ready and valid of each channel are each high with a
set probability in every cycle, refill data comes after a random latency in a set range, and write responses come
after a random delay, in order for each ID. R beats of different IDs interleave when a run allows it, and a share of
OKAY responses can be replaced by EXOKAY. A test can inject an R error on a chosen beat of the next refill of a line,
a B error on the next burst of a line, and hold the write responses of one line or of every line until it releases
them. The model resets with ``rst_n``, which drops every transaction under way.

Reference model and file cases
------------------------------

``model/ctx_model.py`` is a transaction-level model of the ports. It keeps each line's value per sector under the
order rules, the error outcomes, the register map with the capture, and the counters where their values do not
depend on timing. ``model/gen_cases.py`` drives it to write two file cases into ``tests/cases/``, each a stimulus file
of 80-bit words (operation, flags, sector mask, address or register, value or data seed) and a file of 520-bit
expected read results in acceptance order. Both files say that they are generated. They are written again with
``python3 model/gen_cases.py --out tests/cases``.

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - ``workload``
     - Every line of two tags in every set of every bank is written whole and read back. A window of 2,400
       requests then goes round robin over the banks, 70% reads and the rest sector writes, all hits. A second window
       of 800 requests sends a quarter of them to lines not yet touched, at most two new lines a set, with a refill
       latency of 20 cycles. No line is evicted, so the model fixes every counter, and the testbench checks them.
   * - ``ordering``
     - 3,000 random reads and sector writes, empty masks included, over 64 lines that collide in two sets of each
       bank, with every host channel ready or valid 60% of the time, refill latencies of 2 to 40 cycles, write
       responses delayed up to 30 cycles, interleaved R beats and 10% request bubbles. The drain threshold changes
       every 500 requests (1, 2, 0, 12, 255 and 8). The hit and miss counters are checked as sums.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - cycles
   * - ``test=workload``
     - the ``workload`` file case and its figures
     - 6,650
   * - ``test=ordering``
     - the ``ordering`` file case
     - 13,382
   * - ``test=random +seed=1``, ``+seed=2``
     - 3,000 random requests over 56 lines in two sets of each bank, host stalls and latencies drawn from the seed,
       EXOKAY on 10% of responses, drain thresholds changed eight times among 0, 1, 2, 4, 8, 15, 16 and 255,
       AXI4-Lite gaps of up to 3 cycles, then a full drain and a read of every line
     - 12,646 and 11,071
   * - ``test=errors``
     - the register map with AXI4-Lite gaps of up to 3 cycles (reset values, byte strobes, unlisted addresses,
       writes to read-only registers), refill errors under a write miss and reads, on either beat in every bank
       beside good refills of the other banks, and with reads accepted 0 to 11 cycles behind the error, a second
       error while the capture is held, a write error of a drained line, parity errors found by the line's own read
       and by a read and a write of another line of the set, a second arm before the flip is used, parity errors
       found by reads of two banks sent up to 2 cycles apart, and the lost data of a dirty line, with
       ``ERROR_STATUS``, ``ERROR_ADDR``, ``s_axil_irq`` and the counters checked after each
     - 14,284
   * - ``test=reset_core``
     - six ``rst_n`` pulses of 8 cycles in random traffic, the first at mid-cycle with a request offered, a reset in
       each of 8 cycles of a write burst and 6 of a refill, the capture, configuration and counters across a 40-cycle
       reset, and a reset in each cycle of a counter read (8 cycles), a register write (8) and an error capture (10)
       crossing between the clocks
     - 13,492
   * - ``test=reset_reg``
     - six ``reg_rst_n`` pulses of 16 cycles in random traffic, two of them 1 ps before a register clock edge,
       errors during a register reset (counted, not captured), four pulses of both resets together from random
       traffic with a register read offered through them, one of them with ``reg_rst_n`` inside ``rst_n``, and a
       register reset in each cycle of a register write (16 cycles), a counter read (12) and an error capture (12)
       crossing between the clocks
     - 7,012
   * - ``test=review_victim``
     - every write ID in use at once and taken lowest free first, the drain threshold and drain order, victim hits
       without refill, a repeat eviction that merges, and a hit read and a merge across the write response over 12
       and 16 delays, with and without a B error
     - 26,034
   * - ``test=review_order``
     - the pseudo-LRU way choice in four sets of every bank, the protocol models' counterexamples, among them a read
       and a write held at the request port behind four reads of their line when the line's refill fails, in every
       bank with the error on beat 0, beat 1 or both, ordering with the victim buffer full and write responses held,
       a way whose miss-queue entry still waits, and 1,200 requests with all four banks evicting near a full victim
       buffer
     - 29,666
   * - ``test=parity_ways``
     - a flip on the invalidation of a clean victim, found by a read of the set 0 to 7 cycles behind the miss and
       captured with tag 0 and the empty word's set and bank, a second arm offered at 24 offsets around the use of
       the first flip, and a flip on a tag write of two ways that holds an empty word below a dirty line, with the
       counters and the capture checked after each
     - 21,494
   * - ``test=bank_rules``
     - the way choice in all 64 sets of every bank over 20 steps of one read a set, judged by a model of the
       pseudo-LRU rule with the refills that it predicts, with request bubbles so that the accesses fall in every
       cycle phase, then after a ``rst_n`` pulse: 48 read misses of an idle cache, whose latencies may differ by
       one cycle at most, a refill error of each miss-queue entry while the other three entries of its bank wait
       for good fills, a read miss that must not wait for the eviction of a later miss of its bank held by a full
       victim buffer, a read of a line whose eviction is held in the bank behind a full victim buffer, tag writes of
       write hits close together in 16 timings, each followed by four misses of the bank that must all be
       outstanding together, and 12 rounds of failed refills in all four banks at once, each with four reads
       waiting that must get one error response each
     - 31,154
   * - ``test=port_held_failure``
     - requests of a line held in the request port when the line's refill fails, in every bank, with the error on
       beat 0, beat 1 or both: write, two reads of other lines and a second write, which take the bank's four
       request credits, then a read of the line that waits at the port, and the same with a read of the line's set
       first so that the second write waits at the port too, back to back with 40-cycle refills and 12 to 18
       cycles apart with 300-cycle refills. The waiting read must get ``rsp_error`` with zero data, both writes
       must be dropped, ``REFILLS``, ``READ_ERRORS``, the hit and miss counters and the capture are checked, and
       the next read must fetch the line again without the writes. A further write of the line accepted 3 cycles
       before to 12 cycles after the failing beat on R must be dropped up to 1 cycle after it, and either outcome
       is then judged by whether the line is fetched again
     - 42,510

Every run starts with both resets asserted for 16 cycles and released at a random phase. In the reset runs the
background traffic keeps a request offered through each reset, so that one is accepted in the first cycle in which
``req_ready`` is high again.

Figures
~~~~~~~

The figures below are from ``signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage -j 8`` on
commit c5308af, whose verdict was SIGNOFF PARTIAL with every check that it ran passed.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - throughput of the hit window (2,400 requests, 1,680 of them reads, in 2,400 cycles)
     - at least 64 GB/s
     - 64.00 GB/s
   * - longest read hit in the hit window
     - at most 9 cycles
     - 6 cycles
   * - throughput of the window with misses outstanding
     -
     - 34.52 GB/s
   * - longest read in the window with misses outstanding
     -
     - 85 cycles
   * - simulation time of all nine runs
     - under 40 s
     - 3.0 s

``test=parity_ways`` came after that run. ``signoff run signoff/ctx_cache.toml --only lock,design,bench -j 4`` on
commit 403dad3, where a lookup first reports every bad tag word, simulated the ten runs in 2.56 s together, and every
run passed. The other figures above were unchanged.

The assertions of the RTL are judged only after a reset has acted (specification, section Clocks and resets). To
show it, the testbench was built by the bench check's own Verilator command, with ``--x-initial unique``, into a
separate folder, and each of the ten runs was started from all ones (``+verilator+rand+reset+1``) and from random
starts (``+verilator+rand+reset+2``) of seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passed
     - first failure
   * - commit 403dad3
     - 20 of 40
     - every run from all ones (``ctx_victim_data.sv`` line 106) and from seed 2 (``ctx_cache_bus_merge.sv`` line 52)
       at the first edge, 1000 ps
   * - commit acf0f73
     - 40 of 40
     -

The routed and synthesized partition netlists are older than commit 403dad3. The assertion change alone was therefore
also applied to a copy of commit d7883dd and built with each netlist by the command of the gatesim check of the
partition, into a separate folder, with the same 40 starts. On either netlist 36 runs passed and the four runs of
``test=parity_ways`` failed only on the counts and capture that commit 403dad3 corrects (``PARITY_ERRORS`` 38 for 39
at 21279 ns). No assertion failed. The gatesim check itself needs new partition netlists and was not run.


Protocol models
---------------

The two Murphi models under ``murphi/`` check the ordering, allocation and free rules of the miss path at the smallest
size at which requests collide, before any RTL of the miss path existed. Each rule that they rest on is a rule of the
specification, and each counterexample that a variant without the rule finds is a directed test of the testbench, as
listed below. ``make model`` runs them outside CI. Their sizes, results and what they leave out are given in the
Protocol models manual, and this manual adds no run of them.

.. list-table::
   :header-rows: 1

   * - variant
     - directed test
   * - ``eviction_order``, ``write_after_victim``
     - ``test=review_order``, ordering with the victim buffer full
   * - ``way_barring``
     - ``test=review_order``, a way whose miss-queue entry still waits
   * - ``hit_blocks_free``, ``b_error_keeps_hit``, ``writeback_match``
     - ``test=review_victim``, a hit read across the write response
   * - ``b_error_keeps_merge``
     - ``test=review_victim``, a merge across the write response
   * - ``drain_when_full``
     - ``test=ordering`` and ``test=random``, thresholds of 255 with misses
   * - ``tag_forwarding``, ``miss_check``, ``fill_other_sectors``, ``allocation_bypass``
     - ``test=review_order``, the protocol models' cases
   * - ``lru_forwarding``
     - ``test=review_order``, the pseudo-LRU way choice
   * - ``port_held_fails``, ``port_held_drops``
     - ``test=review_order``, a read or a write held at the request port when its line's refill fails

In the cases of ``port_held_fails`` and ``port_held_drops``, four reads of an idle line take the four request credits
of its bank and its refill is issued with a latency of 40 cycles. A fifth read, or a write of sector 0, then waits at
the request port, and the refill is answered with SLVERR on beat 0, beat 1 or both. Each case runs in every bank. Every
read of the line must get ``rsp_error`` with zero data and the write must be dropped, with one AR of the line and
``READ_MISSES``, ``WRITE_MISSES``, ``REFILLS``, ``READ_ERRORS`` and the capture checked. A read of the line accepted
after the responses must then issue a new AR and return host memory's data, without the held write. The order of the
port's own error response among the bank's responses is not checked. On the RTL before commit b97c97a all 24 cases
fail, because the held read is answered without ``rsp_error`` after a second AR and the held write is applied.
``test=port_held_failure`` covers the same rule with requests of other lines holding the credits.

Mutants and coverage
--------------------

The mutant and coverage checks of ``signoff`` repeat every run of the testbench on the RTL. The figures below are from
``signoff run signoff/ctx_cache.toml --only lock,design,bench,rtl,mutants,coverage -j 4`` on commit acf0f73, with all
ten runs, which took 12 minutes 50 seconds. In that run the rtl check could not run, because the top has no final
layout yet. The function step of CI took 8 minutes 36 seconds on 8 threads in the run on commit c5308af, with nine
runs.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - measured
   * - mutants over all modules
     - 26 of 30
     - 28 of 30 (one more proved equivalent and drawn again)
   * - mutants in control logic
     - 14 of 20
     - 19 of 20 (one more proved equivalent and drawn again)
   * - lines
     - 90%
     - 100% (1,500 of 1,500)
   * - branches
     - 90%
     - 99.24% (520 of 524)

No coverage exclusion is used. The first mutant run after the error run passed, on commit c10f513, caught 24 of 30
mutants over all modules and 18 of 20 in control logic. Five of its eight survivors led to the tests of commit
5090943. A stuck data bit of a tag macro went unseen because the directed tests used only the low tag bits, so tags
are now spread over all 22 bits. A ``bresp`` that changed while ``bvalid`` was held went unseen because the AXI4-Lite
master never delayed ``bready``. A write ID that its own response did not free went unseen because no test checked
that every ID can be in use at once after each has been freed by its own response. LRU bits that never changed went
unseen because no test checked which way a miss replaces. A fill error flag that the next beat on the fill bus
overwrote went unseen because no refill error was placed beside good refills of other banks.

The three mutants that survive in the run on commit acf0f73 are the same as in earlier runs. They change only timing
or idle macro reads, so no test that reads data or order can see them.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
   * - ``ctx_bank_data_stage.sv`` line 140, the free test of the eviction buffer stuck at 0 in bank 0
     - Every dirty victim read is deferred to an internal slot, so a miss with a dirty victim sends its miss message
       a few cycles later.
   * - ``ctx_bank_slot_requester.sv`` line 48, slot kind 3 in place of 2 in bank 3
     - The steering grants no slot of kind 3, so while internal work also waits the bank's response slots are lost,
       and replayed reads return once no internal work is left.
   * - ``ctx_bank_lookup_stage.sv`` line 103, every operation taken as a lookup in bank 1
     - The tag macros are read in cycles whose result no stage uses. One mutant run set it aside by the rule for
       unused RAM reads and the other left it a survivor.

.. list-table::
   :header-rows: 1

   * - not covered
     - reason
   * - ``ctx_clock_mux.sv`` line 9, ``ctx_clock_reset.sv`` lines 91 and 92
     - ``test_mode`` is low in every run, because scan shift is tested on the netlists by the project's own scan shift
       simulation.
   * - ``ctx_victim_tags.sv`` line 204
     - A lookup never meets the allocation of its own line, because a bank asks for a miss grant only after its
       earlier evictions have been granted (specification, section Victim buffer).

Mutants of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's sign-off, ``signoff/ctx_bank.toml``, draws its mutants over the bank's modules and runs this
testbench with the mutant in every bank copy. Before ``test=bank_rules`` its draw over all modules caught 22 of 30
and its draw in control logic 16 of 20. The survivors, what each one changes at the ports, and the check that now
sees it are given below. Each was confirmed by building the testbench with the mutated partition netlist of that
sign-off run (Verilator, ``-O0``) and running ``test=bank_rules`` with the mutant selected and with none.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - failing check
   * - ``ctx_bank_miss_queue.sv`` line 252, the failed mark of the primary entry lost for entry 1
     - A primary read in entry 1 whose refill fails is replayed, misses, fetches the line again and returns its data
       in place of ``rsp_error``.
     - refill error of entry 1, read answered without error
   * - ``ctx_bank_miss_queue.sv`` line 244, the fill error mark of entry 2 inverted in its OR
     - A failing refill beat of another entry marks entry 2, so its good fill is not installed and its read gets
       ``rsp_error``.
     - refill error of entry 0 or 1, read of entry 2 answered with ``rsp_error``
   * - ``ctx_bank_tag_buffer.sv`` line 98, bit 1 of the count of waiting tag writes stuck at 0
     - With slot 2 and slot 0 or 1 waiting, the bank asks for no slot, so the two tag writes and their request
       credits stay held until other internal work comes.
     - tag writes close together, only two misses of the bank outstanding
   * - ``ctx_bank_lru.sv`` line 17, bit 1 of the LRU bits of set 59 inverted at its register
     - The bit toggles in every cycle, so the choice between ways 0 and 1 of set 59 depends on the cycle parity of
       the access.
     - way choice in every set, a refill of a line that the rule keeps
   * - ``ctx_bank_miss_queue.sv`` line 104, bit 0 of the index of the oldest miss message stuck at 1
     - A miss message of entry 0 or 2 waits for the evictions counted for entry 1 or 3, so a miss can wait for the
       eviction of a later miss.
     - read miss still unanswered after 200 cycles while the later eviction is held
   * - ``ctx_bank_miss_queue.sv`` lines 201 and 212, bit 2 of the mask that clears a replay mark stuck at 0
     - Every new entry or retire of another entry clears the replay mark of entry 2, so entry 2 can be replayed twice
       and its read answered twice.
     - failed refills of four banks, a response with no read outstanding
   * - ``ctx_bank_miss_queue.sv`` line 312, ``miss_req`` stuck at 1 (control draw)
     - Every bank asks for a miss grant in every cycle, so an idle miss waits for the bank's turn of the round robin.
     - idle misses took 37 to 41 cycles, where the design takes 40 or 41

Without request bubbles every access of set 59 fell on the same cycle parity and the LRU mutant chose as the rule
does, which is why the way choice test adds them. Two survivors change nothing at the ports of the top, so no test
can catch them.

- ``ctx_bank_events.sv`` line 17, the reset of ``event_read_miss`` lost. The register then loads the data stage's
  read miss at the first edge of the bank's reset, and the data stage holds no operation at any later edge of it. The
  bank receives its reset two edges after the counters and releases it two edges after them, and an event reaches
  the counters two edges after it leaves the bank, so that pulse always meets the counters in reset. At the bank's own
  pins the output differs, which is why the partition's proof cannot set it aside.
- ``ctx_bank_lookup_stage.sv`` line 103, ``OP_FILL`` taken as ``OP_READ`` in the tag read enable. A fill beat then
  reads the tag macros of its set, and no stage uses that read, because ``rd_out`` is used only in the cycle after
  a lookup's own read.

``signoff run signoff/ctx_bank.toml --only lock,design,bench,mutants -j 4`` on commit d1ebd4b, with the eleven
runs, caught 28 of 30 mutants over all modules (three more proved equivalent and drawn again) and 17 of 20 in
control logic. Its bench check passed every run, and the eleven runs simulated for 5.3 s together, 1.0 s of it in
``test=bank_rules``. The three survivors of the control draw are left as they are. ``ctx_bank_miss_queue.sv`` line
104 with the test of an empty miss-message order stuck at 1 matters only for a grant that finds nothing to send,
which the victim buffer never gives. ``ctx_bank_data_stage.sv`` line 133 with the all-barred test stuck at 1
matters only when every way is barred, which cannot happen (specification, section Way choice).
``ctx_bank_data_stage.sv`` line 132, the retry taken for a secondary write in place of a primary one, changes only
writes that hit a way with bad parity, and no run sees it.

Known misses and weaknesses
---------------------------

- The directed and random runs judge read data by the testbench's own line history, not by the reference model.
  The reference model checks the two file cases only, and its error, capture and register functions are used by no
  case.
- No run compares ``tests/cases`` with a new output of the generator.
- Only hit latency and hit throughput have limits. Miss latency and the rate of misses are measured but not bounded,
  which is why the surviving mutants of the top listed above are not caught. ``test=bank_rules`` bounds only the
  spread of the latency of read misses in an idle cache.
- The testbench never asserts ``test_mode`` or ``scan_en``, so scan shift and the test bypass of the clocks and
  resets are not simulated here.
- The gate-level runs of ``signoff`` (gatesim) run the bench on the synthesized and routed netlists of each level;
  they passed (22 of 22 items on each level) in the sign-off runs of the release run. They are not part of CI.
- The interface manual does not settle whether a second parity arm that reaches the bank in the cycle in which the
  first flip is used arms a new flip. ``test=parity_ways`` therefore accepts either outcome at that offset, and
  checks only that earlier arms have no effect and later ones arm a new flip. The RTL arms a new flip, at offset 3
  of the sweep. On build copies of the RTL, the run still passed when an arm in the cycle of the use was ignored
  (the last arming offset became 2), and its sweep check failed when an arm one cycle after the use was lost.
- The capture order between errors of different sources in one core cycle is tested only within one bank, by the
  lookup of ``test=parity_ways`` that finds a clean and a dirty bad word. Requests enter one per cycle, so two
  lookups that find bad parity in two banks report one cycle apart at the least.
- The runs use one seed each. The random runs draw their host memory settings and requests from ``+seed``, and a
  failure seen with another seed is not covered by CI.
