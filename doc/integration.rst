Integration notes
=================

The DPU holds two instances of ``ctx_cache``, one for each packet-processing cluster. Each is delivered as a hardened
block with its GDS, LEF, Liberty, netlist, SPEF and SDC, built by ``make`` from this repository.

Clocks
------

``clk`` is the only clock input. The block divides it by two for its register interface and forwards that clock on
``reg_clk_out``. The AXI4-Lite master of the chip must be clocked from ``reg_clk_out``, or from a clock that is
balanced with it, because the block's AXI4-Lite budgets are counted against that pin. ``clk`` must run whenever either
reset is asserted or released.

Resets
------

``rst_n`` is the ARESETn of the AXI4 master interface. The host fabric port that the master connects to must be reset
together with it, so that no transaction crosses a core reset. ``reg_rst_n`` resets only the register block. At
power-up both resets are asserted together for at least 16 cycles of ``clk``. Later, either may be asserted alone for
its minimum length (interface manual, section Resets). After the release of ``rst_n`` the request port stays closed for
about 75 cycles while the banks clear their tags.

Host memory
-----------

The AXI4 master needs a fabric that returns, for a read issued after the write response of a write to the same
address, the data of that write. The cache relies on it, because it issues the refill of a line only once the
writeback of that line has been answered on B. Write and read responses may return in any order across IDs. EXOKAY is
taken as OKAY, and SLVERR and DECERR as errors (interface manual, section Host memory master). The master sends one
write burst at a time, so writebacks reach at most 12.8 GB/s whatever the fabric accepts. ``rready`` may stay low
while the cache has no room for read data, and the fabric must hold its R beats meanwhile.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - request and response
     - ``clk``
     - 400 ps (revision A), 520 ps (revision B)
   * - AXI4 master
     - ``clk``
     - 500 ps
   * - AXI4-Lite
     - ``reg_clk_out``
     - 900 ps
   * - every port in scan shift
     - ``clk`` at 100 MHz
     - 3.0 ns

Delays count from the mean clock arrival at the block's port registers. Inputs are characterized with a
BUFx2_ASAP7_75t_L driver and outputs with a 10 fF load.

Pins
----

The request and response pins are on the west edge, the register interface, clock and resets at the southwest
corner, and the test pins on the west half of the south edge. In revision A the AXI4 master pins are on the east edge
at the height of the logic strip. Revision B moves them, in the same order, to the eastern half of the south edge,
counted from the southeast corner.

Test
----

The block has 16 scan chains on ``scan_in`` and ``scan_out``, with ``scan_en`` and ``test_mode``. In functional mode
both are held low and ``scan_out`` is low.
