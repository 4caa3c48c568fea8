# Horsens-CTX connection-context cache

`ctx_cache` is the connection-context cache of one packet-processing cluster of a DPU. It keeps per-connection state
as 64-byte lines of host memory in four 16 KiB banks, interleaved by line, behind one request port that takes one
read or sector write per cycle (64 GB/s at 1.0 GHz). Dirty lines leave the banks through a write-combining victim
buffer, which serves them back on a later miss and writes them to host memory over an AXI4 master. Statistics,
error capture and configuration are on an AXI4-Lite port at half the core clock. It is built in ASAP7 in two levels:
the top `ctx_cache` and the bank partition `ctx_bank`, hardened once and placed four times.

![top floorplan: four partitions along the north edge, the victim-buffer macros in the strip's east](runs/ctx_cache_place/floorplan_small.png)

The design is **not signed off**. It has been synthesized and placed at both levels on its designed floorplans; the
clock trees, routing, GDS and the sign-off runs are not done yet. What is open is listed below and in
`signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column; `runs/runs.rst` has the table of runs and each run's record.
Timing is at SS (0.63 V, 100 C) with placement parasitics, ideal clocks, 5% derates, 10% on the SRAMs and 30 ps of
setup uncertainty. "Not run" means that no run has measured the figure yet.

| target | specification | measured | status | run (commit) |
|---|---|---|---|---|
| throughput, hits spread over the banks | at least 64 GB/s | 64.00 GB/s | met | bench `test=workload` under `signoff run --only lock,design,bench` (f799f48) |
| read hit latency | at most 9 cycles | 6 cycles | met | same run |
| throughput with misses outstanding | reported | 34.52 GB/s | reported | same run (7b1aab4) |
| bench runs | all pass | 8 of 9 pass; `test=errors` fails in its parity part | open, in `signoff/pending` | same run |
| synthesized cells, four partitions and the top's own logic | about 104,000 | 114,162 (4 x 22,514 + 24,106) at `VB_DEPTH` 16 | top's plan corrected to 24,000 | flow synthesis (d44741a partition, b90172d top) |
| partition cells | about 22,000 | 22,514 synthesized, 24,718 placed without taps | on estimate | `make bank` (working tree after d44741a) |
| top's own cells | 16,000 planned | 24,106 synthesized, 32,212 placed without taps | plan corrected to 24,000 | `make top` (0c0d04f and later flow edits) |
| partition utilization | 52% | 53.1% placed | met | `make bank` |
| top channels | at most 12 um | 8 um | met | top floorplan |
| routing layers | M1 to M6 partition, M1 to M7 top | set in the flow; not routed | not run | |
| placed setup WNS, partition | about -50 ps or better at placement | +12.4 ps, TNS 0 | met | `make bank` |
| placed setup WNS, top | about -50 ps or better at placement | -42.3 ps, TNS -134.7 ps (raw `rst_n` gates of the AXI4 valid and ready outputs, across the die) | met at placement | `make top` |
| SLVT share | at most 32% of cells | 4.2% partition, 5.7% top, placed | met at placement | same runs |
| core clock 1.0 GHz at SS with hold at FF, both modes | slack not negative | no clock tree, no routing | not run | |
| insertion delay and skew | 595 ps / 714 ps, 100 ps | no clock tree | not run | |
| static IR drop | 2.0% partition, 1.0% top | | not run | |
| DRC, LVS, antennas | clean | | not run | |
| revision B ECO | signed off | | not run | |

## What is closed and what is open

Closed: the specification, the interface manual and the review table; the two Murphi models (`make model`: both pass,
and each of 13 versions with one rule removed fails); the whole RTL at full size; the testbench and the reference
model; constraints of both levels and modes, which pass `signoff run --early` at both levels; synthesis,
floorplan, power grid, scan swap and stitching, and placement of both levels.

Open: the parity part of the error run (the bank and the bench read the parity rules of the interface manual
differently); mutants and coverage, which join CI once the bench passes whole; clock trees, routing, GDS, the full
sign-off of both levels, the project's own flat checks on a layout, the four-state reset simulation and the scan
shift simulation; the revision B ECO.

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
| `bash .ci/run` | the test command: function checks, the partition flow through placement with its floorplan check, and early sign-off of both levels |
| `make bank`, `make top` | synthesis, floorplan, scan, power grid and placement of each level, with reports |
| `make model` | the Murphi models and their variants (outside CI, about 12 minutes) |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.
