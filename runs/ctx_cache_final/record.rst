Top: clock tree, routing and sign-off on the RTL of acf0f73
===========================================================

The top ``ctx_cache`` was taken from synthesis to its routed layout by ``make`` with 8 threads (the partition's
stages with 6), on the RTL of the freeze commit acf0f73 and the partition of ``runs/ctx_bank_eco/record.rst``. The
build folder began empty. Timing in the flow's sessions is at SS for setup and at SS and FF for hold, in the flow
SDC.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 24,175 cells, as before; detailed placement 84,158 um2 of design area (57%) with setup -23.0 ps on
placement parasitics. The clock tree (flow of a551adb and b58d899) brought the top's free registers to 596.9 ps at SS
after one delay buffer ahead of their tap, the partitions' registers to 605.2 ps (latest pin plus the partition's
229.9 ps) and the register clock's registers to 648.5 ps, on estimated wires. Before repair, setup read -154.4 ps and
hold -113.1 ps; repair inserted 7,095 hold buffers on 3,529 endpoints, for 84,915 um2 (58%), and left setup at
-20.5 ps on the output ``m_axi_bready`` and -14.5 ps on a clock gate's enable. These figures are from the session's
first run of the stage; the stage ran again on the same inputs after a settings file changed, and that run's log
was overwritten by a third start that was stopped at once.

Global route
------------

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - first global route (15% kept back, 5% on M6 and M7, 20 extra iterations allowed)
     - no overflow after 39 iterations, with the trunk net ``clktrunk_1`` taken off its non-default rule by the
       router; 21 minutes
   * - timing on its parasitics
     - setup -226.5 ps (a partition's write-data pin), hold -2.3 ps
   * - repair
     - 208 buffers on 206 slew misses; setup repair to +0.7 ps (92 buffers, 272 cells resized); 24 hold buffers
   * - second whole global route
     - no overflow; setup -259.3 ps at ``u_bank3/req_wdata[96]``, hold -31.4 ps, slew 542 ps: the long nets to
       the partitions were routed again and gave back their repair
   * - repair with incremental routes, two rounds (``global_route_repair.tcl``)
     - the register clock's test multiplexer (372 ps of slew at its load) and the gate ahead of it each drive their
       wire through a BUFx12; 198 slew buffers, 95 setup buffers, 51 hold buffers; setup +0.7 ps, hold +3.0 ps, no
       slew miss, 85,045 um2 (58%)

Before that stage, a trial global route of the clock-tree database with 15% kept back on every layer still
overflowed by 182 on M6 and M7 after 50 iterations, in the bus band under the partitions (pictures in this
folder); with 5% on M6 and M7 it overflowed by 264 after 30.

Detailed route
--------------

The detailed route (8 threads) started from the repaired global route at 15:53. Its first pass took 33 minutes and
left 54,254 violations, most on M2 (12,225 shorts and 6,840 end-of-line keep-outs) and on M3 and M4, few on M6 and
M7; its second pass left 34,832 after 37 minutes, and its third had reached 33,472 at 40% when the run was stopped,
since at that pace it could not end within the session and its threads were needed for the partition's routing ECO.
The partition's router had left 11,778 after its first pass and ended clean in 33 minutes. The top's layout has no
GDS and no sign-off run.

Where the crowding comes from
-----------------------------

A global route of the placed top (the placement report, 25% kept back on every layer, ideal clocks) ended without
overflow in ten minutes, while the clock-tree database, with its 7,095 hold buffers, did not with 15% kept back.
Counted on the tree stage's database before repair (``cts_tree.odb``, estimated wires), 3,500 endpoints are under the
10 ps hold margin at FF; the D pins among them are captured mostly from input ports (1,105 into the request port
and 461 into the victim buffer, whose ports have a minimum input delay of 0 from the mean clock arrival) and from
the top's own registers into the victim buffer (604), with slacks mostly between -50 and -10 ps. The buffers that
mend them sit in the densest rows, beside the request port's and the victim buffer's registers, where the router's
M2 violations are. The register clock's mixed-corner latency (SS delays up to the divider at FF too) accounts for
about 120 of them.

What the next run needs, from these readings: the port hold buffers placed in the strip's free rows near the ports
rather than beside their registers (or the request-port input registers moved to the ports' edge), a lower local
density in the request-port and victim-buffer regions (placement padding or a density screen there), and the
global route judged with the tree's buffers in place before detailed routing starts.

Pictures
--------

``placement.png``, ``placement_congestion.png`` and ``placement_density.png`` are the placed top of this run, from
its placement report (``make ctx_cache-reports``: a global route with a quarter of each layer kept back and ideal
clocks). ``trial_congestion_M6.png`` and ``trial_congestion_M7.png`` are the trial global route of the clock-tree
database described above, after ten of its extra iterations.
