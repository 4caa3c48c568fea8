Top: clock tree, global and detailed route on the frozen RTL
============================================================

The top ``ctx_cache`` was taken from its placed database (the placement of ``runs/ctx_cache_cts/record.rst``) through
its clock tree, global route and detailed route on the RTL of the freeze commit f4fe789, with the partition of the
first routing (b589ac3) as its macro. The flow is that of the branch ``layout-f4fe789`` (commits c32e7b9 to 96ec490,
the same changes as on ``main`` from 834f7fc to 037a788), run stage by stage with the Makefile's own commands, so
that the partition's results were taken as they were. Timing in the flow's sessions is at SS for setup and at SS and
FF for hold, in the flow SDC.

Partition views
---------------

The partition's views written after its global route, on which the top is placed and its tree built, had been
written with ideal clocks: the clock-to-output of ``evict_data[202]`` read 124 ps at SS and 62 ps at FF, against
331 ps and 187 ps in the routed partition's views. The top's tree and hold repair had therefore been built against a
partition that launched 206 ps early: in the earlier run, 512 paths from the partitions' outputs into the victim
data registers read hold misses of up to 96 ps at FF before repair, which then inserted 15,047 hold buffers in all. The views are now written with the tree propagated at every stage (f62e575), and read 360 ps
and 203 ps.

Clock tree
----------

In the earlier run each clock gate's feeder stood beside the gate and hung on a net two levels above its nearest
leaf, whose long branches slowed the upper nets of the tree. Each feeder now moves to the upper tree or trunk net
from which its registers come out nearest the free registers' mean, and stands beside that net's driver (all 41
moved in the first round; the two measured rounds after it moved none).

.. list-table::
   :header-rows: 1

   * - figure, estimated wires, SS
     - flow 5e56620
     - this run
   * - free registers of the top, mean
     - 596.8 ps
     - 569 ps before the balance step, 585.3 ps after
   * - gated registers, mean of each gate
     - 521 to 723 ps
     - 559 to 593 ps
   * - partitions' clock pins
     - 404.2 to 417.1 ps
     - 354.2 to 369.9 ps
   * - partitions' registers (latest pin plus 230.7 ps)
     - 647.8 ps
     - 600.6 ps
   * - register clock's registers
     - 635.2 ps
     - 579.5 ps
   * - endpoints under the hold margin before repair
     - 6,204 (margin 15 ps)
     - 3,911 (margin 10 ps)
   * - instances after the stage
     - 56,963
     - 43,837
   * - setup after repair
     - -11.1 ps
     - -0.7 ps (``m_axi_bready``)
   * - hold at FF after repair
     - -188.1 ps
     - -13.0 ps on a scan input, -157.7 ps on ``s_axil_irq``

The AXI4-Lite ports' misses against the forwarded clock come from loading SS and FF in one session, which gives the
forwarded clock's latency SS delays at FF too (the ``AO21x1`` of the clock mux reads 165 ps in the capture path and
63 ps in the launch path of one report). Their hold is now left to sign-off in the flow SDC (96ec490, 037a788).

Global route
------------

With a quarter of each layer kept back, the global route was still in its overflow iterations after 15 of them
(30 minutes), and it dropped the tree builder's double-spacing rules one net at a time, starting its iterations
again after each. A trial with 15% kept back and only the trunk's rule left reached no overflow within ten
iterations, and the stage was run so.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow, both global routes
     - 0
   * - usage, M2 to M7
     - 40%, 31%, 36%, 17%, 28%, 2%
   * - setup on the first route's parasitics
     - -178.6 ps, then 1,060 buffers on 1,039 slew misses and setup repair to +0.1 ps
   * - hold at FF on the first route's parasitics
     - -130.3 ps on 1,483 endpoints (TNS -96.9 ns)
   * - after the second global route, SS
     - setup -142.0 ps (``rsp_rdata[508]``), TNS -5.3 ns
   * - after the second global route, FF
     - hold -119.9 ps (``u_request_port.skid_fields_q[358]`` scan input)
   * - slew
     - 584 ps at the input of a delay buffer ahead of a partition tap
   * - design area
     - 85,279 um2, 58% of the core

Hold repair on the global route's parasitics did not end in two attempts (55 and 50 minutes, the first on 1,523
endpoints that the forwarded-clock misses led), so the routed run skipped it (``GRT_HOLD_MARGIN=-300``, a setting of
that branch only). The FF hold misses that appear between the tree's estimate and the global route come from the
clock: the gate feeders' long wires, estimated on M6 at the tree stage, are routed on M6 and M7, and at FF they
weigh more against the cells than at SS, where the tree was balanced. The second whole global route after repair
moved enough nets to give back the setup repaired on the first.

Detailed route
--------------

Started at 12:25 on 12 threads from this global route.
