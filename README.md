# Horsens-CTX connection-context cache

`ctx_cache` is the connection-context cache of one packet-processing cluster of a DPU. It keeps per-connection state
as 64-byte lines of host memory in four 16 KiB banks, interleaved by line, behind one request port that takes one
read or sector write per cycle (64 GB/s at 1.0 GHz). Dirty lines leave the banks through a write-combining victim
buffer, which serves them back on a later miss and writes them to host memory over an AXI4 master. Statistics,
error capture and configuration are on an AXI4-Lite port at half the core clock. It is built in ASAP7 in two levels:
the top `ctx_cache` and the bank partition `ctx_bank`, hardened once and placed four times.

![top floorplan: four partitions along the north edge, the victim-buffer macros in the strip's east](runs/ctx_cache_place/floorplan_small.png)

The design is **not signed off**. The partition `ctx_bank` is **signed off**: rebuilt from synthesis to GDS on the
RTL of commit acf0f73 and taken through the routing ECO and swap ECO stages, its whole sign-off run on the flow of
14a8e25 read SIGNOFF PASS with all 28 applicable checks passed (`runs/ctx_bank_eco/record.rst`), and read it again
on the same layout with the top's present RTL and bench (configuration of 2118607). The top `ctx_cache`
is routed with GDS on the RTL of cc249b5 (flow d9e82f9), with 0 routing violations. Its first whole sign-off run
passes LVS, routing, placement, grid, crossings, gate-level simulation, bench, mutants and coverage, and misses
setup (-157.5 ps at SS), hold (-47.2 ps at FF), slew, clock-pin slew, port skew, IR drop, DRC (the clock trunk's
double width), the partition LEF comparison and the equivalence of the partitions' scan inputs
(`runs/ctx_cache_bus/record.rst`). The top's routing ECO and swap stages were left out of that pass. What is open is
listed below and in `signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column; `runs/runs.rst` has the table of runs and each run's record.
Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates, 10% on the SRAMs and 30 ps of
setup uncertainty. "Not run" means that no run has measured the figure yet.

| target | specification | measured | status | run (commit) |
|---|---|---|---|---|
| throughput, hits spread over the banks | at least 64 GB/s | 64.00 GB/s | met | partition sign-off run (471547e) |
| read hit latency | at most 9 cycles | 6 cycles | met | same run |
| throughput with misses outstanding | reported | 34.52 GB/s | reported | same run |
| bench runs | all pass | 11 of 11 pass (14 of 14 bench items) | met | CI in a fresh clone (f14965a) |
| mutants, top | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | met | `--only lock,design,bench,mutants,coverage` (cc249b5) |
| mutants, partition | 85% of 30, 70% of 20 | 29 of 30 (96.7%), 17 of 20 (85%) | met | partition sign-off run on the layout of 14a8e25, configuration of 2118607 |
| coverage, top | 90% of lines and branches | 100% lines, 99.24% branches | met | `--only lock,design,bench,mutants,coverage` (cc249b5) |
| coverage, partition | 90% of lines and branches | 100% lines, 100% branches | met | partition sign-off run (14a8e25) |
| gate-level simulation, partition | every run, synthesized and routed, from three random starts and all ones | 22 of 22 | met | partition sign-off run (14a8e25) |
| synthesized cells, four partitions and the top's own logic | about 104,000 | 118,056 (4 x 23,098 + 25,664) at `VB_DEPTH` 16 | plans corrected to 23,000 (partition) and 26,000 (top) | flow synthesis of both levels (RTL of the bus stages) |
| partition utilization | 52% | 53% placed, 57% after the clock tree and hold repair | met at placement | `make bank` (471547e) |
| top channels | at most 12 um | 8 um | met | top floorplan |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | partition sign-off runs (14a8e25, and 2118607 on the same layout) |
| partition setup slack, routed | not negative | +2.4 ps at SS | met | partition sign-off run (14a8e25) |
| partition hold slack, routed | not negative | +2.8 ps at FF | met | partition sign-off run (14a8e25) |
| partition slew | Liberty's 320 ps | 280.3 ps at SS, 274.2 ps at TT, 282.1 ps at FF | met | partition sign-off run (14a8e25) |
| partition clock-pin slew, port buffers | the SDC's 60 ps on clock pins, a buffer at every port | 54.6 ps, pass | met | partition sign-off run (14a8e25) |
| partition DRC, LVS, antennas | clean | 0 routing violations; the kit deck passes on the 39 of 195 windows that sign-off drew; LVS passes (metal and vias traced to pins, no device extraction in ASAP7); no antenna rules in ASAP7 | met | partition sign-off run (14a8e25) |
| partition static IR drop | 2.0% | 1.52% | met | partition sign-off run (14a8e25) |
| partition power at TT | reported | 50.26 mW | reported | partition sign-off run (14a8e25) |
| scan shift | every chain shifts | partition: 4 chains of 1,565 flops; top: 16 chains of 1,948 to 1,949 flops through the partitions; 256 bits each, on the routed netlists | met | `scripts/scan_shift.py` on the sign-off runs of 14a8e25 (partition) and d9e82f9 (top) |
| four-state reset | no control output unknown | passes on the RTL and on the routed netlists of both levels | met | `scripts/four_state_reset.py` on the sign-off run of d9e82f9 |
| top setup and hold, routed | not negative | setup -157.5 ps at SS (598 endpoints), hold -47.2 ps at FF (848 endpoints), shift hold -107.1 ps | missed | top sign-off run (d9e82f9), `runs/ctx_cache_bus/record.rst` |
| top slew, clock-pin slew, port skew | 320 ps, 60 ps, 50 ps | 431.5 ps at SS (335 pins), 101.2 ps at TT (38 pins), 58.0 ps (1 register) | missed | top sign-off run (d9e82f9) |
| top DRC, LVS, routing | clean | 0 routing violations, LVS passes; DRC: 20 width markers (M6.W.3, M7.W.3) on the double-width clock trunk, on 308 of 1,540 windows | LVS and routing met, DRC missed | top sign-off run (d9e82f9) |
| top static IR drop | 1.0% | 4.90% VDD, 1.32% VSS | missed | top sign-off run (d9e82f9) |
| flat timing | not negative | setup -444.2 ps at SS, hold -47.2 ps at FF, shift hold -92.7 ps at SS | missed | `scripts/flat_checks.py` on the sign-off run of d9e82f9 |
| clock insertion and skew, flat | 595 ps core, 714 ps register clock, 100 ps skew | core 966.6 ps and 663.8 ps skew at SS; register clock 441.7 ps and 24.3 ps | core missed, register clock met | `scripts/flat_checks.py` on the sign-off run of d9e82f9 |
| clock-tree slew, flat | the SDC's 60 ps at every tree pin | 366.4 ps at SS, 386 pins over | missed | `scripts/flat_checks.py` on the sign-off run of d9e82f9 |
| SLVT share | at most 32% of cells | 2.9% of the routed hierarchy (5,072 of 175,802 cells) | met | `scripts/slvt_share.py` on the sign-off run of d9e82f9 |
| revision B ECO | signed off | | not run | |

## What is closed and what is open

Closed: the specification, the interface manual, the verification manual and the review table; the two Murphi
models (`make model`: both pass, and each of 13 versions with one rule removed fails); the whole RTL at full size;
the testbench, with mutants and coverage in CI; constraints of both levels and modes; the flow of both levels from
synthesis through the clock tree, routing, fill and GDS; the partition `ctx_bank`, signed off (SIGNOFF PASS); the project's own scan shift and four-state reset simulations, and its floorplan check; CI,
which passed all five steps in a fresh clone with an empty HOME at f14965a in 10 minutes.

RTL freeze: the RTL was frozen at commit f4fe789. Four changes followed, each with its reason in its commit message:
403dad3 (a lookup counts every bad tag word, for the failing bench run `test=parity_ways`), acf0f73 (the RTL's
assertions start only after a reset has acted, for the gate-level runs that failed at the first edge), 8530671 and
cc249b5 (the response, eviction and miss buses are ORed in one stage per bank, built of kit gates in cc249b5 since
kept wires did not hold the stages, because the top's global route of acf0f73 had 2,709 nets across the middle of
the strip against the plan's 1,700). The RTL is frozen again at cc249b5. Commit c7ad74f changes one comment of
`ctx_cache.sv` to the order in which the flow stitches the top's scan chains, after the sign-off equivalence check
of d9e82f9 failed on the partitions' scan inputs.

Open: the top's timing, slew, clock tree, IR drop and the sign-off items listed in `signoff/pending`, from its
first whole sign-off run on d9e82f9; one `make signoff` run from a clean checkout, which has not been made; the
revision B ECO. The top's own flat checks ran on that run: flat timing, clock insertion and clock-tree slew miss,
while the SLVT share, four-state reset and scan shift pass. Two ECO stages on the routed database closed the
partition: a routing ECO that splits high-slew nets and routes only them again (`flow/scripts/eco_route.tcl`), and
threshold-voltage swaps for the last setup and hold misses (`flow/scripts/eco.tcl`), in
`runs/ctx_bank_eco/record.rst`. At the top both are switched off in this pass (`TOP_ECO_ROUTE_SPLIT` and
`TOP_ECO_TRIALS` in the Makefile): the split does not mend its 841 long two-load nets, and the swap stage's endpoint
lookup stopped on the routed top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `sim/` | behavioural models of the kit cells that the RTL instantiates, for local simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `murphi/` | the two Murphi protocol models (`make model`) |
| `tests/cases/` | test inputs written by the project, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | the reference manual (specification, interface, integration, verification, review) |
| `runs/` | the table of runs, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off tool, version 1.6d), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. Only
the ASAP7 kit of the installation is used.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks with mutants and coverage, the partition flow through placement with its floorplan check, and early sign-off of both levels |
| `make bank`, `make top` | each level from synthesis through the clock tree, routing, fill and GDS, with reports |
| `make model` | the Murphi models and their variants (outside CI, about 12 minutes) |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.
