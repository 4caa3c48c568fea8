Integration notes
=================

The DPU holds two instances of ``ctx_cache``, one for each packet-processing cluster. The block is delivered as a
hardened macro in two revisions. Revision A is the layout built from this repository's RTL and flow. Revision B is
revision A's routed database with the AXI4 master pins moved to the south edge and a larger budget on the request
port. Its logic, clock tree and partitions are those of revision A. Each revision has its own set of hand-off views,
built by ``make`` from its routed database.

Revision A and revision B sign off at both levels in release 1.0, the release run (run record *Release run: make
signoff from a clean checkout*), and the project's own checks, flat timing among them, pass on both. Release 1.0 was
made on the RTL before the request port failed the requests that it holds for a failed refill. The ports, pins and
budgets below are unchanged by that RTL change. On the new RTL the block is not signed off. The partition signs off at
the release bars, also when built from an empty build folder. Revision A, built from an empty build folder, signs
off at the release bars and passes the project's own checks, the flat clock-tree slew among them, and its hand-off
views are built (run record *Both levels from an empty build folder, with the routing ECOs' retry of the detailed
route*). Revision B on that revision A was not finished (same record). The last finished revision B,
built on an earlier revision A, signs off at the release bars but misses the flat clock-tree slew (run record
*Revision A on the RTL that fails requests held at the request port*). Figures marked "present layout" come from that record unless another run is
named with them. Figures that rest on the partition's timing abstract, or on typical-only SRAM views,
are marked as estimates. The kit's Liberty views of all three SRAMs (fakeram_256x128 and fakeram7_64x28 in the
banks, fakeram7_64x256 in the victim buffer) hold one operating condition, tt_1.0_25.0, so the partition's setup and
hold slacks, every flat timing figure and the top's timing figures are estimates.

Outline and layers
------------------

The block is a rectangle of 545.0 x 272.5 um (present layout) with its origin at the southwest corner. It routes on
M1 to M7. Its LEF abstract obstructs M1 to M7 over the whole outline, so the chip routes over the block on M8 and M9
only. The four bank partitions stand in a row along the north edge, and the top's logic fills the strip of 120 um
below them. Revision B keeps the outline of revision A.

Pins
----

Signal pins stand on every second routing track of their layer, clear of the M6 strap pairs on the west and east
edges and of the M5 strap pairs on the south edge, and are 0.3 um deep. The positions below are those of the present
layout.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - revision A
     - revision B
     - layers
   * - ``req_*``, ``rsp_*``
     - 1,075
     - west edge, 20.1 to 116.0 um north of the southwest corner
     - as revision A
     - M4, M6
   * - ``m_axi_*``
     - 690
     - east edge, 20.1 to 115.9 um north of the southeast corner
     - eastern half of the south edge, 20.1 to 115.9 um west of the southeast corner
     - A: M4, M6; B: M3, M5
   * - ``clk``, ``rst_n``, ``reg_rst_n``, ``reg_clk_out``
     - 4
     - south edge, 4.0 to 5.3 um east of the southwest corner, ``clk`` nearest the corner
     - as revision A
     - M3 (``rst_n`` on M5)
   * - ``s_axil_*``
     - 113
     - south edge, 5.8 to 59.6 um east of the southwest corner
     - as revision A
     - M3, M5
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - south edge, 70.1 to 266.6 um east of the southwest corner
     - as revision A
     - M3, M5
   * - ``VDD``, ``VSS``
     - M7 straps
     - over the whole outline
     - as revision A
     - M7

The request and response pins pair the bits of ``req_wdata`` and ``rsp_rdata`` by index, with the control ports
between the two halves of the line. The AXI4 master pins follow the channels in the order AW, W, B, AR and R,
counted from the southeast corner, and each channel's ports in name order. Revision B keeps that order, counted from
the southeast corner along the south edge, over the same span of distances from the corner. The pitch, the keep-outs
and the mapping from the east edge to the south edge are those of the specification, section Revision B. The AXI4
port registers of both revisions stand in the southeast corner of the strip, between the two pin sites.

Port timing
-----------

Budgets are input and output delays counted from the mean clock arrival at the port registers of the interface.
Inputs are characterized with a BUFx2_ASAP7_75t_L driver and outputs with a 10 fF load. Minimum delays are 0 on
every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - revision A
     - revision B
   * - ``req_*``, ``rsp_*``
     - ``clk``
     - 400 ps
     - 520 ps
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``s_axil_*``
     - ``reg_clk_out``
     - 900 ps
     - 900 ps
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - ``clk``
     - 300 ps
     - 300 ps
   * - every port in mode ``shift``
     - ``clk`` at 100 MHz
     - 3.0 ns
     - 3.0 ns

Every port is registered, except where the table below names a gate. The raw reset ports force the
handshake outputs of their domain low from the moment of assertion, through one AND gate after the register. That
path from the reset port to the output is bounded by one period of the output's clock, counted less the output
delay, so it has 600 ps for ``req_ready`` and the ``rsp_*`` outputs in revision A and 480 ps in revision B, 500 ps
for the AXI4 outputs and 1.1 ns for the AXI4-Lite outputs.

.. list-table::
   :header-rows: 1

   * - ports
     - inputs
     - outputs
   * - request and response
     - fields into the head or skid register of the two-entry request buffer, ``req_valid`` into the enables of those
       registers
     - ``req_ready`` and every ``rsp_*`` from registers, each gated by ``rst_n``
   * - AXI4 master
     - R and B channels into registers, ``awready``, ``wready`` and ``arready`` into the load enables of their
       channel's output registers
     - address, ID, data and ``wlast`` from registers, the five valid and ready outputs gated by ``rst_n``; length,
       size, burst, lock, cache, protection, ``wstrb`` and address bits [5:0] are constant
   * - AXI4-Lite
     - into registers of the register clock
     - from registers of the register clock, the five handshake outputs and ``s_axil_irq`` gated by ``reg_rst_n``
   * - scan
     - ``scan_in`` into the first flop of its chain, ``scan_en`` into every scan flop and clock gate
     - ``scan_out`` from the last flop of its chain, held low while ``scan_en`` is low

Sign-off times the top with the partitions by their timing abstracts and every SRAM, in the banks and in the victim
buffer, by its typical-only view. The 10% derates on the SRAMs' own delays do not act on their setup and hold checks,
so the top's slacks are estimates.

.. list-table::
   :header-rows: 1

   * - figure (present layout)
     - value
     - source
   * - top setup at SS, hold at FF, mode ``func``
     - *(estimate)* +9.7 ps and +10.0 ps (shift hold +8.7 ps at FF)
     - revision A's sign-off run in the run record *Revision A on the RTL that fails requests held at the request
       port*
   * - revision B's top setup at SS, hold at FF, mode ``func``
     - *(estimate)* +7.5 ps (``m_axi_bready``) and +8.8 ps (shift hold +6.3 ps at FF)
     - revision B's sign-off run in the same record (flow of 4d51188)
   * - request port setup slack at SS, revision A at 400 ps and revision B at 520 ps (flow's extraction)
     - *(estimate)* A: +145.3 ps on the inputs, +202.1 ps on the outputs; B: +25.3 ps and +98.2 ps
     - same record
   * - ``rst_n`` to the handshake outputs, setup slack at SS (flow's extraction)
     - *(estimate)* A: +23.3 ps; B: +138.4 ps
     - same record
   * - host port setup slack at SS, inputs and outputs (flow's extraction)
     - *(estimate)* A: +76.1 ps and +13.7 ps; B: +25.6 ps and +8.8 ps, where sign-off reads ``m_axi_bready`` at
       +7.5 ps
     - same record

Clocks
------

``clk`` is the only clock input. It enters at the southwest corner, and a trunk on M6 and M7 carries it east along
the strip to a tap under each partition's clock pin and to the leaf trees of the top's registers. The block divides
``clk`` by two for its register block and forwards that register clock on ``reg_clk_out``, from a buffer on a leaf of
the register clock's tree next to the port, so that the forwarded edge follows the register domain's own registers.
The chip's AXI4-Lite master must be clocked from ``reg_clk_out``, or from a clock balanced with it, because the
AXI4-Lite budgets count from that pin. A rising edge of the register clock coincides with every second rising edge
of ``clk``. ``clk`` must run whenever either reset is asserted or released.

The chip sees the clock insertion of each interface as the arrival of ``clk`` at that interface's port registers,
from which the budgets above count. The Liberty views carry it in their arcs. The specification's limits at SS are
595 ps of insertion for the core clock and 714 ps for the register clock, with 100 ps of skew in each domain, and
sign-off holds the port registers of each clock within 50 ps of their mean. Revision B changes no clock cell, and
its detailed route and its routing ECO keep every clock wire of revision A (held as special wiring, with the free
tracks beside the clock wires on M4 to M7 and beyond their ends obstructed). New wires run beside the leaf nets' M2
and M3 stretches near their registers, so its clock arrivals differ from revision A's by up to 2.664 ps at SS and
1.325 ps at FF, where two extractions of revision A agree exactly (``runs/ctx_cache_b/changes.txt``, from the build
of ``runs/ctx_cache_held/record.rst``, flow of 4d51188; 5.9 and 3.4 ps in release 1.0, built before the hold).

.. list-table::
   :header-rows: 1

   * - figure (present layout)
     - value
     - source
   * - mean arrival at the port registers at SS
     - core clock 462.9 ps, register clock 468.6 ps
     - revision A's sign-off run in the run record *Revision A on the RTL that fails requests held at the request
       port*
   * - core clock, insertion and skew, flat at SS
     - 501.2 ps and 66.4 ps (356.0 and 81.4 ps at FF)
     - the project's own checks on revision A's sign-off run in the run record *Revision A with split clock nets at
       its clock ECO*
   * - register clock, insertion and skew, flat at SS
     - 475.8 ps and 13.5 ps
     - same checks
   * - clock-tree slew, flat
     - 59.2 ps at SS, 56.4 ps at TT, 55.9 ps at FF at the worst pin; no pin over the SDC's 60 ps (revision B has
       not been built on this revision A; the last revision B reads 85.2 ps)
     - same checks
   * - port skew of the core clock
     - 30.9 ps at SS, 31.4 ps at FF
     - revision A's sign-off run in the same record
   * - port register skew of the register clock
     - 7.1 ps at SS
     - revision A's sign-off run in the run record *Revision A on the RTL that fails requests held at the request
       port*

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a synchronizer of its own domain.
The minimum lengths are those of the interface manual, section Resets:

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
   * - ``rst_n``
     - the core domain, and the AXI4 master interface as its ARESETn
     - 8 cycles of ``clk``
   * - ``reg_rst_n``
     - the register block
     - 16 cycles of ``clk`` (8 of ``reg_clk_out``)
   * - both together
     - everything, required at power-up and after a scan test
     - 16 cycles of ``clk``

The host fabric port that the AXI4 master connects to must be reset together with ``rst_n``, so that no transaction
crosses a core reset. After the release of ``rst_n`` the request port stays closed for about 75 cycles while the
banks clear their tags. A reset of one domain alone never stops ``reg_clk_out`` and never disturbs the other domain.

Host memory
-----------

The AXI4 master needs a fabric that returns, for a read issued after the write response of a write to the same
address, the data of that write. The cache relies on it, because it issues the refill of a line only once the
writeback of that line has been answered on B. Responses may return in any order across IDs. EXOKAY is taken as
OKAY, and SLVERR and DECERR as errors (interface manual, section Host memory master). The master sends one write
burst at a time, so writebacks reach at most 12.8 GB/s whatever the fabric accepts. ``m_axi_rready`` may stay low
while the cache has no room for read data, and the fabric must hold its R beats meanwhile.

Scan test
---------

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` runs through chain ``k mod 4`` of
bank ``k div 4`` and then through a segment of the top's flops. In the present layout the top's chains hold 1,949 to
1,950 flops each, and each bank's four chains 1,565 (run record *Revision A on the RTL that fails requests held at
the request port*). Every
flop is a scan flop except the reset synchronizers, their retiming flops and the clock divider.

``test_mode`` and ``scan_en`` are high in shift and ``test_mode`` alone in capture. ``clk`` runs at up to 100 MHz in
both. ``test_mode`` changes only while ``clk`` is stopped and ``scan_en`` only between ``clk`` pulses. ``rst_n`` and
``reg_rst_n`` are held high from before ``test_mode`` rises until after it falls, and both resets are asserted
together with ``test_mode`` low before the block is used again (interface manual, section Test mode). In functional
mode ``test_mode`` and ``scan_en`` are held low, and ``scan_out`` is low.

Supply
------

``VDD`` and ``VSS`` are the block's M7 straps, in VDD and VSS pairs at a pitch of 11.352 um, 0.544 um wide and
0.128 um apart, across the whole outline with one pair over the centre of each partition. The chip's grid must land on
every strap. The static drop limit is 3% of the supply on each rail, counted from the M7 straps, and is shared out as
2.0% in the partitions and 1.0% in the top, since the drops of the two levels add. The chip's own drop to the straps
comes on top of it. The analysis assumes 4 mW for each fakeram_256x128, 1 mW for each fakeram7_64x28 and 5 mW for
each fakeram7_64x256.

.. list-table::
   :header-rows: 1

   * - figure (present layout)
     - value
     - source
   * - partition drop, power at TT
     - 1.52%, 52.30 mW each
     - the partition's sign-off run in the run record *Revision A on the RTL that fails requests held at the
       request port*
   * - top drop, the worse rail
     - *(estimate)* 0.48%
     - revision A's sign-off run in the same record

Hand-off views
--------------

``make handoff-a`` builds revision A's views into ``build/handoff/a`` from ``build/ctx_cache/final.odb`` and
``final.gds``, and ``make handoff-b`` builds revision B's into ``build/handoff/b`` from ``build/ctx_cache_b``,
which ``make rev_b`` builds.
``make handoff`` builds both. The rules are in ``flow/handoff.mk`` and the generator is
``flow/scripts/handoff_views.tcl``. Each view that needs the routed design is written in an OpenROAD session of its
own with ``NUM_CORES`` threads, and the sessions' logs go to ``build/handoff/logs``. The variables
``HANDOFF_A_DB``, ``HANDOFF_A_GDS``, ``HANDOFF_B_DB``, ``HANDOFF_B_GDS``, ``HANDOFF_BANK_DB``,
``HANDOFF_BANK_VIEWS`` and ``HANDOFF_DIR`` take other databases or another folder.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``ctx_cache.gds``
     - layout, with the partition's layout merged in; the kit's SRAM macros have no layout, so their cells are empty
     - the flow's GDS stage, copied
   * - ``ctx_cache.lef``
     - abstract, pins and an obstruction of each layer in use
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ctx_cache_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model, one corner a session
     - ``write_timing_model``
   * - ``ctx_cache.v``, ``ctx_cache_power.v``
     - netlist without supply pins and without fill, decap and tap cells, and netlist with supply pins and every
       cell
     - ``write_verilog -remove_cells``, ``write_verilog -include_pwr_gnd``
   * - ``ctx_cache_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top's nets
     - ``extract_parasitics`` with the kit's rules
   * - ``ctx_cache_func.sdc``, ``ctx_cache_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` on the routed design
   * - ``ctx_bank/``
     - the partition's LEF, Liberty per corner, netlists and SPEF
     - copies of its views, and the same commands on its database
   * - ``manifest.txt``
     - size and SHA-256 of each view, and of the database
     - ``flow/scripts/handoff_manifest.sh``

The Liberty views are written from the functional SDC with ``::ctx_timing_views`` set, which leaves ``clk`` without a
driving cell, because ``write_timing_model`` would add that cell's delay to every arc. ``scan_en`` is left free in
them, so that they keep the arcs of the scan ports, and ``test_mode`` is held low. The arcs hold no derate, so the
chip applies its own. ``write_timing_model`` writes arcs only against clocks that are defined on input ports. The
register clock is generated inside the block, so the views hold no arc for the ``s_axil_*`` ports and none that a
timer reads for ``reg_clk_out``. The AXI4-Lite interface is therefore timed at the chip from the netlist, the SPEF
and the functional SDC, or against its budgets above.

The kit has one set of extraction rules for every corner, so the three SPEF files of a level are one extraction
under three names. The top's SPEF holds the partitions as cells. A flat timing run reads each partition instance's
parasitics from ``ctx_bank/ctx_bank_SS.spef`` with ``read_spef -path u_bank0`` and so on.

The SDC views are the committed constraints as the timer reads them on the routed design, with propagated clocks and
the SS and FF corners loaded, written back by ``write_sdc``. The committed files find the register clock's buffer
and the budgets' reference registers by query, through a helper of the sign-off tool that is not delivered. The
written files name those pins directly, so they read without the helper, against the delivered netlist. Times are in
ps and capacitances in fF. Each budget's reference register is the one nearest the mean arrival at both corners,
while sign-off picks it at each corner alone, so port paths can read a few ps apart.

The partition's views are part of each package, since the top's netlist and SPEF hold ``ctx_bank`` as a cell, and a
timer or LVS run of the whole block needs its Liberty, LEF, netlist and parasitics. Its layout is not delivered on its
own, because the top's GDS already holds it. Revision B carries the same partition views as revision A.

Every view repeats exactly from the same database, except the SPEF files, which carry the date of their
extraction.

Revision A's views were built by these rules (``make handoff-a``) from the signed-off routed database of the run
record *Top: riser buffers, path upsizing and a second timing ECO round on the routed layout*, at commit 5108839, in
about eight minutes beside other runs; ``build/handoff/a/manifest.txt`` lists each view's size and checksum. Those
views were not read back by a timer in this run. The figures of an earlier reading, on the views of the first timing
ECO run (*(estimate)* a worst setup slack at SS of -175.6 ps and hold of 12.7 ps, and 8.2 ps more clock insertion and
clock-to-output when written with a driving cell on ``clk``), belong to that older layout. Revision B's views were
built by ``make handoff-b`` at commit 172fa71 from the routed database of the run record *Revision B: the I/O ECO on
revision A's signed-off top*; ``build/handoff/b/manifest.txt`` lists them. They were not read back by a timer.

Revision A and revision B
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - AXI4 master pins
     - east edge, M4 and M6
     - eastern half of the south edge, M3 and M5, in the same order from the southeast corner
   * - request and response budgets in mode ``func``
     - 400 ps
     - 520 ps
   * - bound from ``rst_n`` to ``req_ready`` and ``rsp_*``
     - 600 ps
     - 480 ps
   * - constraints
     - ``constraints/ctx_cache_func.sdc``, ``constraints/ctx_cache_shift.sdc``
     - ``constraints/ctx_cache_b_func.sdc``, ``constraints/ctx_cache_b_shift.sdc``, which read revision A's and set
       the new budgets
   * - clock tree, outline, partitions
     - as built
     - unchanged
   * - cells
     - as built
     - revision A's, with the AXI4 port nets and 13 long nets of port paths routed again: 230 buffers added,
       359 cells resized, 119 moved (4 input port buffers to their pins, 87 output port buffers between their
       drivers and their pins, the logic of 5 outputs driven through reset gates, 1 hold delay cell half way to its
       pin, and cells that legalization shifted), 349 added or moved against the bound of 1,273 (3% of revision A's
       placed cells); ``runs/ctx_cache_b/changes.txt`` lists each
   * - clock arrivals at the registers
     - as built
     - within 2.664 ps of revision A's at SS and 1.325 ps at FF: no clock cell changed and every clock wire is
       kept, but new wires run beside the leaf nets' M2 and M3 stretches (release 1.0: 5.9 and 3.4 ps, four leaf
       nets rerouted)
   * - hand-off views
     - ``build/handoff/a``
     - ``build/handoff/b``

Every other pin, budget, clock, reset, scan chain and supply strap is the same in both revisions.
