# Horsens-CTX connection-context cache

`ctx_cache` is the connection-context cache of one packet-processing cluster of a DPU. It keeps per-connection state
as 64-byte lines of host memory in four 16 KiB banks, interleaved by line, behind one request port that takes one
read or sector write per cycle (64 GB/s at 1.0 GHz). Dirty lines leave the banks through a write-combining victim
buffer, which serves them back on a later miss and writes them to host memory over an AXI4 master. Statistics,
error capture and configuration are on an AXI4-Lite port at half the core clock. It is built in ASAP7 in two levels:
the top `ctx_cache` and the bank partition `ctx_bank`, hardened once and placed four times.

![routed top: four partitions along the north edge, the strip below them with the straight clock trunk at y 55 um, its risers to the partitions, and the victim-buffer macros](runs/ctx_cache_eco2/routed.png)

The RTL changed after release 1.0: the request port now fails the requests that it holds when their line's refill
fails (b97c97a; interface manual, section Order on one line). The partition `ctx_bank` is unchanged. Rebuilt from an
empty build folder, it reads SIGNOFF PASS with 29 checks at the release bars, with release 1.0's figures. Revision A's
top is being laid out again on the new RTL (`runs/ctx_cache_held/record.rst`), and revision B will then be built on
it. Until those runs sign off, **the design as it stands is signed off at the partition only**, and the top's
layout figures in the table below are release 1.0's, made on the RTL before b97c97a (`runs/release/record.rst`).

## Targets and measured results

Figures come from the runs named in the last column; `runs/runs.rst` has the table of runs and each run's record.
Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates, 10% on the SRAMs and 30 ps of
setup uncertainty. "Not run" means that no run has measured the figure yet. Figures marked *(estimate)* rest on
the partition's Liberty abstract (sign-off times the top through it, not flat) or on typical-only SRAM views. The
kit's Liberty views of all three SRAMs (`fakeram_256x128` and `fakeram7_64x28` in the banks, `fakeram7_64x256` in
the victim buffer) hold one operating condition, tt_1.0_25.0, so the SRAMs' clock-to-output delay and their setup
and hold at SS and FF are typical figures. The constraints give their delays 10% derates, which do not act on their
setup and hold checks, and the power of `fakeram7_64x256` is only what its Liberty states. The partition's setup and hold slacks,
every flat timing figure and the top's timing figures are therefore estimates.

| target | specification | measured | status | run (commit) |
|---|---|---|---|---|
| throughput, hits spread over the banks | at least 64 GB/s | 64.00 GB/s | met | partition sign-off run (471547e) |
| read hit latency | at most 9 cycles | 6 cycles | met | same run |
| throughput with misses outstanding | reported | 34.52 GB/s | reported | same run |
| bench runs | all pass | 12 of 12 pass (15 of 15 bench items) | met | `signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage -j 4` (b97c97a); CI in a fresh clone (a550b9c) |
| mutants, top | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | met | `--only lock,design,bench,mutants,coverage` (b97c97a) |
| mutants, partition | 85% of 30, 70% of 20 | 29 of 30 (96.7%), 17 of 20 (85%) | met | partition sign-off run on the layout of 14a8e25, configuration of 2118607 |
| coverage, top | 90% of lines and branches | 100% lines, 99.25% branches | met | `--only lock,design,bench,mutants,coverage` (b97c97a) |
| coverage, partition | 90% of lines and branches | 100% lines, 100% branches | met | partition sign-off run (14a8e25) |
| gate-level simulation, partition | every run, synthesized and routed, from three random starts and all ones | 22 of 22 | met | partition sign-off run (14a8e25) |
| synthesized cells, four partitions and the top's own logic | about 104,000 | 118,265 (4 x 23,098 + 25,873) at `VB_DEPTH` 16 | plans corrected to 23,000 (partition) and 26,000 (top) | flow synthesis of both levels (b97c97a) |
| partition utilization | 52% | 53% placed, 57% after the clock tree and hold repair | met at placement | `make bank` (471547e) |
| top channels | at most 12 um | 8 um | met | top floorplan |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks at the release bars (`signoff run --release`) | met | partition built from an empty build folder on b97c97a, `build/signoff/ctx_bank` (figures in `runs/ctx_cache_held/record.rst`) |
| partition setup slack, routed | not negative | *(estimate)* +11.7 ps at SS | met | same run (the same figures as in release 1.0) |
| partition hold slack, routed | not negative | *(estimate)* +4.2 ps at FF | met | same run (the same figures as in release 1.0) |
| partition clock | latency, skew and clock-pin slew in sign-off | 173.6 ps, 37.9 ps, port skew 16.7 ps (all met) | met | same run |
| partition clock budget | latest register 220 ps after the pin, spread 45 ps, 60 ps clock-tree slew | tree of 53cea3f: 187.8 ps, 41.9 ps, worst 53.2 ps (mean 164.1 ps) | met | `runs/ctx_bank_slew/record.rst` (second working tree; the main build's rebuild reads the same mean of 164.1 ps) |
| partition DRC, LVS, antennas | clean | 0 routing violations; the kit deck passes on the windows drawn; LVS passes (metal and vias traced to pins, no device extraction in ASAP7); no antenna rules in ASAP7 | met | partition sign-off run on the layout of 53cea3f |
| partition static IR drop | 2.0% | 1.52% | met | same run |
| partition power at TT | reported | 52.30 mW | reported | same run |
| partition die area | at most 19,450 um2 | 19,045 um2 | met | same run |
| scan shift | every chain shifts | partition: 4 chains of 1,565 flops; top: 16 chains of 1,948 to 1,949 flops, each from its port through its bank chain and then the top's segment; 256 bits each, on the routed netlists | met | `scripts/scan_shift.py` on the sign-off runs of the clean run of 6c530e6 |
| four-state reset | no control output unknown | passes on the RTL and on the routed netlists of both levels | met | `scripts/four_state_reset.py` on the sign-off runs of the clean run of 6c530e6 |
| top setup and hold, routed | not negative | *(estimate)* setup +23.4 ps at SS, +171.7 ps at TT, +213.7 ps at FF; func hold +18.3 ps at SS, +17.1 ps at TT, +5.5 ps at FF; shift hold +5.2 ps at FF | met | whole sign-off run on the top of the flow of a36d0ef (the layout of 4204d42 with the flat stage's swaps), renewed by `--only slack --record`, `runs/ctx_cache_flat/record.rst` |
| top slew, clock-pin slew, port skew | 320 ps, 60 ps, 50 ps | slew 301.0 ps at SS; clock-pin slew 48.4 ps; port skew 19.3 ps at SS, 28.2 ps at FF | met | same run |
| top sign-off, revision A, on the RTL of b97c97a | SIGNOFF PASS | not yet run: the layout is in progress | open | `runs/ctx_cache_held/record.rst` |
| top sign-off, revision A, RTL before b97c97a | SIGNOFF PASS | on the flow of a36d0ef: 29 checks passed; `record` failed only on the setup figure that the run moved (*(estimate)* +2.6 to +23.4 ps), renewed by `--only slack --record`; on the flow of 4204d42: SIGNOFF PASS, 29 checks (`runs/ctx_cache_eco2/record.rst`) | met on 4204d42; on a36d0ef every check but the renewed record | same run |
| top die area | at most 155,000 um2 | 148,513 um2 | met | `make signoff` from a clean checkout of 6c530e6 (same floorplan) |
| top DRC, LVS, routing | clean | 0 router violations after the three routing ECOs; LVS passes; DRC passes on the 308 windows drawn | met | same run |
| top static IR drop | 1.0% | *(estimate)* 0.48% VDD, 0.46% VSS | met | same run |
| flat timing | not negative | *(estimate)* func setup +11.8 ps at SS (a path inside the partitions), +171.7 ps at TT, +211.8 ps at FF; hold +22.4 ps at SS, +11.9 ps at TT, +5.3 ps at FF, shift +5.3 ps at FF (before the flat stage: -14.2 ps at SS) | met | `scripts/flat_checks.py` on the sign-off run of `runs/ctx_cache_flat/record.rst` (a36d0ef) |
| flat timing, revision B | not negative | *(estimate)* func setup +11.8 ps at SS, +95.5 ps at TT, +137.6 ps at FF; hold +22.4 ps at SS, +11.9 ps at TT, +5.3 ps at FF, shift +5.3 ps at FF (before the flat stage, on 172fa71: -17.8 ps at SS) | met | `make signoff-checks-b` on revision B with the clock hold, `runs/ctx_cache_b_hold/record.rst` (bea4f19); the same setup and hold at SS and FF in release 1.0 |
| clock insertion, skew and tree slew, flat, revision B | as for revision A | core 490.0 ps and 49.5 ps skew at SS, register clock 466.3 ps; tree slew 58.4 ps at most; the same in shift | met | same check |
| SLVT share, revision B | at most 32% of cells | 8.38% (top 17.50%, partition 5.27%) | met | same check |
| clock insertion and skew, flat | 595 ps core, 714 ps register clock, 100 ps skew | core 490.0 ps and 49.5 ps skew at SS (395.7 and 61.8 ps at TT, 349.3 and 74.4 ps at FF), the same in shift; register clock 466.3 ps and 17.4 ps at SS | met | `scripts/flat_checks.py` on the sign-off run of `runs/ctx_cache_flat/record.rst` (a36d0ef; the same figures as on 4204d42) |
| clock-tree slew, flat | the SDC's 60 ps at every tree pin | 58.4 ps at SS (core domain, `_36733_/B`), 41.7 ps (register domain); 0 pins over in either mode | met | `scripts/flat_checks.py` on the sign-off run of `runs/ctx_cache_flat/record.rst` (a36d0ef; the same figures as on 4204d42) |
| SLVT share | at most 32% of cells | 8.27% (13,860 of 167,604 cells; top 17.11%, partition 5.27%) | met | `scripts/slvt_share.py` on the sign-off run of `runs/ctx_cache_flat/record.rst` |
| `signoff run --release` on the closure builds | SIGNOFF PASS for `ctx_bank`, `ctx_cache` and `ctx_cache-b` | `ctx_bank` PASS (29 checks, at 2456b3d), `ctx_cache` PASS (30 checks, at 172fa71), `ctx_cache-b` PASS (31 checks, at 4ad1db2) | met on the closure builds | `build/signoff/*_release` |
| release run: `make -j2 NUM_CORES=12 BANK_CORES=6 signoff` in a clean clone | SIGNOFF PASS at the release bars for `ctx_bank`, `ctx_cache` and `ctx_cache-b` | `ctx_bank` PASS (29 checks, `signoff run --release`), `ctx_cache` PASS (30 checks), `ctx_cache-b` PASS (31 checks), both at the release bars from `make`; own checks of both revisions pass | met | `runs/release/record.rst` (clone resumed at 262ec8d, brought forward to b340321) |
| revision B sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks at the release bars (not applicable: antenna, rebuilt, faults); frozen logic, clock tree, outline and ports: 0 changes | met | revision B with the clock hold, `runs/ctx_cache_b_hold/record.rst` (bea4f19, closure build); release 1.0: SIGNOFF PASS, 31 checks, `runs/release/record.rst` (b340321) |
| revision B setup and hold, routed | not negative | *(estimate)* setup +16.9 ps at SS, +95.5 ps at TT, +137.6 ps at FF; hold +18.4 ps at SS, +17.6 ps at TT, +9.9 ps at FF, shift hold +9.9 ps at FF (release 1.0: +16.8 ps setup, +9.5 ps hold) | met | `runs/ctx_cache_b_hold/record.rst` (bea4f19) |
| revision B slew, clock-pin slew, port skew | 320 ps, 60 ps, 50 ps | 303.4 ps; 48.4 ps; 19.6 ps at SS, 28.3 ps at FF | met | same run |
| revision B size of the change | at most 3% of the top's 42,464 placed cells added or moved (1,273) | 233 (222 added, 11 moved; 422 resized, not bounded, 144 of them by the flat stage); partitions unchanged | met | same run, goal `eco_cells_added_or_moved`; `runs/ctx_cache_b/changes.txt` |
| revision B request port, at 520 ps | not negative | *(estimate)* setup +47.6 ps on the inputs, +59.0 ps on the outputs at SS (revision A at 400 ps: +167.6 and +179.0 ps); `rst_n` to the handshake outputs +16.9 ps (A: +93.4 ps) | met | flow's extraction of the same run, `build/ctx_cache_b/reports/timing_final_SS.txt` |
| revision B clock arrivals against revision A | equal up to extraction noise | up to 2.6 ps at SS and 1.6 ps at FF (772 pins over 1 ps at SS), where the noise is 0.000 ps: no clock cell changed and the detailed route keeps every clock wire, but the routing ECO reroutes one leaf net and new wires run beside the leaf nets' M2 and M3 stretches (release 1.0: 5.9 and 3.4 ps) | missed (pending) | `runs/ctx_cache_b/changes.txt` of `runs/ctx_cache_b_hold/record.rst` (bea4f19) |

## What is closed and what is open

Closed: the specification, the interface manual, the verification manual and the review table; the two Murphi
models (`make model`: both pass, and each of 15 versions with one rule removed fails); the whole RTL at full size,
with the mend of b97c97a; the testbench, with mutants and coverage in CI; constraints of both levels and modes; the
flow of both levels from synthesis through the clock tree, routing, fill and GDS; the partition's sign-off on the
present RTL; CI, which passed all five steps in a fresh clone with an empty HOME at a550b9c (681 s) and at 32a6d54 (716 s).

Open:

- revision A's top and revision B on the RTL of b97c97a: their layout, sign-off at the release bars, own checks and
  hand-off views (`runs/ctx_cache_held/record.rst` says how far the run has come);
- revision B's clock arrivals, up to 2.6 ps from revision A's with the clock hold of bea4f19 on the RTL before
  b97c97a (`signoff/pending`, with its cause);
- a release run from one commit without a stop, which has not been made with the present flow.

RTL changes after the freeze of f4fe789 each give their reason in their commit message: 403dad3, acf0f73, 8530671,
cc249b5, c7ad74f (a comment only) and b97c97a (the report of a request held at the request port that escaped its
line's failed refill).

Release 1.0 (`runs/release/record.rst`, `doc/release.rst`) was made on the RTL before b97c97a: there the partition,
revision A and revision B each read SIGNOFF PASS at the release bars, with the project's own checks of both revisions
passed and the hand-off views built. Its clone was stopped once and brought forward between phases. Two `make
signoff` runs were made from clean checkouts, of 47af87c and 6c530e6 (`runs/make_signoff_6c530e6/record.rst`).

The flow in brief: the top's clock tree is built by script, its trunk runs straight at y 55 um, and a clock ECO after
the detailed route brings every group of the tree to one target on the routed extraction and puts a buffer at each
partition riser's pin end. Two timing ECO rounds run on the routed top: they upsize the data paths under 15 ps,
repeat long nets, put hold delay cells only at failing endpoints or output port buffers, and keep a cell only while
setup at SS through it holds. A flat threshold-voltage stage ahead of the final stage gives the top's cells on paths
under 20 ps of flat setup the SLVT cell of their size, since the 5% derates on the partition's own paths are not in
its Liberty view. Revision B moves the host input port buffers to their pins, sizes the port paths on its routed
extraction, repairs the slew of its longer port nets and holds revision A's clock wires through its detailed route.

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
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, rumur and
`xvfb-run` (Debian's package xvfb, for the flow's pictures and placement reports). Only the ASAP7 kit of the
installation is used.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks with mutants and coverage, the partition flow through placement with its floorplan check, and early sign-off of both levels |
| `make bank`, `make top` | each level from synthesis through the clock tree, routing, fill and GDS, with reports |
| `make model` | the Murphi models and their variants (outside CI, about 12 minutes) |
| `make rev_b` | revision B, the I/O ECO, on revision A's routed top, in `build/ctx_cache_b/`: pins and port buffers moved, port paths repaired, detailed route with revision A's clock wires held and checked, timing ECO on the routed extraction, routing ECO, GDS, port timing reports and the pin-order check |
| `make check-clock-hold-faults` | the clock hold's release check on injected faults (an obstruction lost, a clock sink moved, a clock wire given to another net); passes only if each is caught |
| `make rev_b-changes` | revision B's change list with the clock arrivals of both revisions, `runs/ctx_cache_b/changes.txt` |
| `make signoff-checks`, `make signoff-checks-b` | the project's own checks (flat timing, clock insertion and tree slew, SLVT share, four-state reset, scan shift) on revision A's or revision B's sign-off run |
| `make release-record CLOSURE_BUILD=<folder>` | the release run's record of routed databases and GDS against the closure run's build folder, `runs/release/layouts.rst` |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in `build/handoff/` |
| `make -j2 NUM_CORES=12 BANK_CORES=6 signoff` | every level and revision B from a clean checkout, the sign-off command on each (at the release bars, `--release`, unless `SIGNOFF_FLAGS=` is given), the project's own checks on both revisions and the hand-off views; with `-j2` the partition's sign-off runs beside the top's build and revision A's beside revision B's. The closure runs used 12 threads for the top and 6 for the partition, and a detailed route repeats only at the same count |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.
