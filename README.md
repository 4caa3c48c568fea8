# Horsens-CTX connection-context cache

`ctx_cache` is the connection-context cache of one packet-processing cluster of a DPU. It keeps per-connection state
as 64-byte lines of host memory in four 16 KiB banks, interleaved by line, behind one request port that takes one
read or sector write per cycle (64 GB/s at 1.0 GHz). Dirty lines leave the banks through a write-combining victim
buffer, which serves them back on a later miss and writes them to host memory over an AXI4 master. Statistics,
error capture and configuration are on an AXI4-Lite port at half the core clock. It is built in ASAP7 in two levels:
the top `ctx_cache` and the bank partition `ctx_bank`, hardened once and placed four times.

![routed top of revision A on the present RTL, built from an empty build folder on the flow of 0b14f3b: four partitions along the north edge, the strip below them with its routing, and the victim-buffer macros at the south-east](runs/ctx_cache_retry/a/routed.png)

The RTL changed after release 1.0: the request port now fails the requests that it holds when their line's refill
fails (b97c97a; interface manual, section Order on one line). The partition `ctx_bank` is unchanged. **The design is
not signed off on the present RTL.** Both levels were built from an empty build folder on the flow of 0b14f3b
(`runs/ctx_cache_retry/record.rst`): the partition reads SIGNOFF PASS at the release bars (29 checks), and revision
A's top reads SIGNOFF PASS at the release bars (30 checks) and passes every own check, the flat clock-tree slew among
them (59.2 ps at SS against 60 ps), with the figures of the closure run of 37525cb (`runs/ctx_cache_split/record.rst`)
to the digit. Its routing ECOs now run their detailed route again, with the stopping net's wires taken, while it
stops with DRT-1231; in this build none stopped. That run was stopped once and resumed by phases, so no `make
signoff` run without a stop has been made on this RTL. Revision B was not finished on this revision A: its detailed
route still read two shorts on M4 after 60 iterations when the run was stopped. The last finished revision B is that of `runs/ctx_cache_held/record.rst` (flow of 4d51188 on
revision A of 7c549a0): SIGNOFF PASS, 31 checks, but its flat clock-tree slew reads 85.2 ps. Figures below from
before b97c97a are release 1.0's (`runs/release/record.rst`) and say so.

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks at the release bars (`signoff run --release`); built again from an empty build folder at 7c6e897 (28 checks, lock not applicable in that clone) and at b0e102a (29 checks), the same figures to the digit | met | partition built from an empty build folder on b97c97a; run again on the GDS that `make bank` wrote at 7c549a0, with the same figures (`runs/ctx_cache_held/signoff_ctx_bank.log`, `runs/ctx_cache_held/record.rst`); `runs/ctx_cache_rebuild/signoff_ctx_bank.log` (7c6e897); `runs/ctx_cache_retry/signoff_ctx_bank.log` (b0e102a) |
| partition setup slack, routed | not negative | *(estimate)* +11.7 ps at SS | met | same run (the same figures as in release 1.0) |
| partition hold slack, routed | not negative | *(estimate)* +4.2 ps at FF | met | same run (the same figures as in release 1.0) |
| partition clock | latency, skew and clock-pin slew in sign-off | 173.6 ps, 37.9 ps, port skew 16.7 ps (all met) | met | same run |
| partition clock budget | latest register 220 ps after the pin, spread 45 ps, 60 ps clock-tree slew | tree of 53cea3f: 187.8 ps, 41.9 ps, worst 53.2 ps (mean 164.1 ps) | met | `runs/ctx_bank_slew/record.rst` (second working tree; the main build's rebuild reads the same mean of 164.1 ps) |
| partition DRC, LVS, antennas | clean | 0 routing violations; the kit deck passes on the windows drawn; LVS passes (metal and vias traced to pins, no device extraction in ASAP7); no antenna rules in ASAP7 | met | partition sign-off run on the layout of 53cea3f |
| partition static IR drop | 2.0% | 1.52% | met | same run |
| partition power at TT | reported | 52.30 mW | reported | same run |
| partition die area | at most 19,450 um2 | 19,045 um2 | met | same run |
| scan shift | every chain shifts | partition: 4 chains of 1,565 flops; top: 16 chains of 1,949 to 1,950 flops, each from its port through its bank chain and then the top's segment; 256 bits each, on the routed netlists | met | `scripts/scan_shift.py` on revision A's sign-off run of `runs/ctx_cache_retry/record.rst` (0b14f3b), as on that of `runs/ctx_cache_split/record.rst` (37525cb) |
| four-state reset | no control output unknown | passes on the RTL and on the routed netlists of both levels | met | `scripts/four_state_reset.py`, same run |
| top sign-off, revision A | SIGNOFF PASS | SIGNOFF PASS, 30 checks at the release bars (not applicable: frozen, antenna, rebuilt, faults); `record` passes | met | `make signoff-ctx_cache` on the top built from an empty build folder on the flow of 0b14f3b, `runs/ctx_cache_retry/record.rst` (log in `runs/ctx_cache_retry/a/signoff.log`); the same figures to the digit on the flow of 37525cb, `runs/ctx_cache_split/record.rst` |
| top setup and hold, routed | not negative | *(estimate)* setup +5.8 ps at SS (`bank_rst_n_q` to `m_axi_bready`; register paths +24.1 ps), +75.9 ps at TT, +116.7 ps at FF; func hold +20.5 ps at SS, +16.9 ps at TT, +3.3 ps at FF; shift hold +1.8 ps at FF | met | same run |
| top slew, clock-pin slew, port skew | 320 ps, 60 ps, 50 ps | slew 293.0 ps at SS; clock-pin slew 45.7 ps; port skew 30.9 ps at SS, 30.5 ps at TT, 31.4 ps at FF | met | same run |
| top power at TT | reported | *(estimate)* 247.00 mW (partition copies and victim-buffer SRAMs 224.8 mW) | reported | same run |
| top die area | at most 155,000 um2 | 148,513 um2 | met | same run |
| top DRC, LVS, routing | clean | 0 router violations; LVS passes; DRC passes on the 308 windows drawn | met | same run |
| top static IR drop | 1.0% | *(estimate)* 0.48% | met | same run |
| flat timing | not negative | *(estimate)* func setup +11.2 ps at SS, +87.3 ps at TT, +130.4 ps at FF; hold +22.4 ps at SS, +11.9 ps at TT, +5.3 ps at FF; shift hold +5.3 ps at FF | met | `make signoff-checks` on the same run (`runs/ctx_cache_retry/a/own_checks.txt`; the same figures on `runs/ctx_cache_split/a/own_checks.txt`) |
| clock insertion and skew, flat | 595 ps core, 714 ps register clock, 100 ps skew | core 501.2 ps and 66.4 ps skew at SS (404.1 and 72.1 ps at TT, 356.0 and 81.4 ps at FF); register clock 475.8 ps and 13.5 ps at SS | met | same check |
| clock-tree slew, flat | the SDC's 60 ps at every tree pin | revision A: 59.2 ps at SS, 56.4 ps at TT, 55.9 ps at FF (`clkbuf_2_3__f_u_victim_buffer.u_tags.gen_tag[9].tag_clk/A`), no pin over, in func and shift; revision B of `runs/ctx_cache_held/record.rst`, on the earlier revision A: 85.2 ps at SS, 11 pins over | met on revision A; missed on the last revision B (pending) | same check; `make signoff-checks-b` of `runs/ctx_cache_held/record.rst`; `signoff/pending` row `clock_tree_slew_flat` |
| SLVT share | at most 32% of cells | 9.51% (15,961 of 167,860 cells; top 21.92%, partition 5.27%) | met | same check |
| revision B sign-off on the present RTL, on revision A of 7c549a0 | SIGNOFF PASS | SIGNOFF PASS, 31 checks at the release bars (not applicable: antenna, rebuilt, faults); `record` passes | met | `make signoff-ctx_cache-b` on revision B of the flow of 4d51188 on revision A of 7c549a0, `runs/ctx_cache_held/record.rst` (log in `runs/ctx_cache_held/b/signoff.log`) |
| revision B setup and hold on the present RTL, routed | not negative | *(estimate)* setup +7.5 ps at SS (`m_axi_bready`), +77.3 ps at TT, +116.0 ps at FF; func hold +17.9 ps at SS, +12.1 ps at TT, +8.8 ps at FF; shift hold +6.3 ps at FF | met | same run |
| revision B slew, DRC and routing on the present RTL | 320 ps; clean | slew 297.5 ps at SS; 0 router violations, DRC passes on the windows drawn; IR drop *(estimate)* 0.48%; power *(estimate)* 247.11 mW | met | same run |
| revision B change on the present RTL | at most 1,273 cells added or moved; clock tree frozen | 349 added or moved (230 added, 119 moved); every clock net's routed wire as at revision A; frozen logic, clock tree, outline and ports pass | met | same run; `runs/ctx_cache_held/b/changes.txt` (4d51188) |
| revision B own checks on the present RTL | as for revision A | flat timing *(estimate)* func setup +11.8 ps at SS, hold +5.3 ps at FF, shift hold +1.5 ps at FF; insertion 497.5 ps and skew 55.6 ps at SS; SLVT 9.70%; four-state reset and scan shift pass; flat clock-tree slew 85.2 ps at SS, 11 pins over 60 ps, as on revision A | met but the clock-tree slew (pending) | `make signoff-checks-b` on the same run (`runs/ctx_cache_held/b/own_checks.txt`) |
| `signoff run --release` on the closure builds, release 1.0 | SIGNOFF PASS for `ctx_bank`, `ctx_cache` and `ctx_cache-b` | `ctx_bank` PASS (29 checks, at 2456b3d), `ctx_cache` PASS (30 checks, at 172fa71), `ctx_cache-b` PASS (31 checks, at 4ad1db2); RTL before b97c97a | met in release 1.0 | `build/signoff/*_release` of those builds |
| release run, release 1.0: `make -j2 NUM_CORES=12 BANK_CORES=6 signoff` in a clean clone | SIGNOFF PASS at the release bars for `ctx_bank`, `ctx_cache` and `ctx_cache-b` | `ctx_bank` PASS (29 checks), `ctx_cache` PASS (30 checks), `ctx_cache-b` PASS (31 checks); own checks of both revisions pass; RTL before b97c97a | met in release 1.0 | `runs/release/record.rst` (clone resumed at 262ec8d, brought forward to b340321) |
| revision B sign-off, release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 31 checks at the release bars; frozen logic, clock tree, outline and ports: 0 changes; RTL before b97c97a | met in release 1.0 | `runs/ctx_cache_b_hold/record.rst` (bea4f19); `runs/release/record.rst` (b340321) |
| revision B setup and hold, routed, release 1.0 | not negative | *(estimate)* setup +16.9 ps at SS; hold +9.9 ps at FF, shift hold +9.9 ps at FF | met in release 1.0 | `runs/ctx_cache_b_hold/record.rst` (bea4f19) |
| revision B request port, at 520 ps, release 1.0 | not negative | *(estimate)* setup +47.6 ps on the inputs, +59.0 ps on the outputs at SS; `rst_n` to the handshake outputs +16.9 ps | met in release 1.0 | same run |
| revision B clock arrivals against revision A | equal up to extraction noise | release 1.0 with the clock hold: up to 2.6 ps at SS and 1.6 ps at FF, where the noise is 0.000 ps; on the present RTL (4d51188): up to 2.664 ps at SS and 1.325 ps at FF, with every clock wire kept | missed (pending) | `runs/ctx_cache_b/changes.txt` of `runs/ctx_cache_b_hold/record.rst` (bea4f19); `runs/ctx_cache_held/b/changes.txt` (4d51188) |

## What is closed and what is open

Closed: the specification, the interface manual, the verification manual and the review table; the two Murphi
models (`make model`: both pass, and each of 15 versions with one rule removed fails); the whole RTL at full size,
with the mend of b97c97a; the testbench, with mutants and coverage in CI; constraints of both levels and modes; the
flow of both levels from synthesis through the clock tree, routing, fill and GDS; on the present RTL, built from an
empty build folder on the flow of 0b14f3b, the partition's sign-off at the release bars, revision A's sign-off at
the release bars with every own check passing, and revision A's hand-off views (`build/handoff/a`); CI, which
passed all five steps in a fresh clone with an empty HOME at a550b9c (681 s), at 32a6d54 (716 s), at cc9de00
(617 s), at b9df976 (576 s), at 0ae56bc (653 s) and at 0f5d53c (613 s), and all six steps (the route retry check added) at b2af040 (657 s).

Open:

- revision B on the revision A of `runs/ctx_cache_retry/record.rst`: its detailed route (1,286 nets, with revision
  A's clock wires held) went from 6,761 violations to 2 shorts on M4 by its 14th iteration and still read 2 at its
  60th, when the run was stopped; its routing ECO, GDS, change list, sign-off, own checks and hand-off views were
  not reached; a diagnostic run to its 15th iteration put its markers at the die's south edge at x 455 um, among
  revision B's moved `m_axi_rdata` pins beside the victim buffer's beat0 SRAM macro (that record). The last finished revision B
  (`runs/ctx_cache_held/record.rst`, on revision A of 7c549a0) signs off at the release bars but misses the flat
  clock-tree slew, 85.2 ps against 60 ps at 11 pins (`signoff/pending`, row `clock_tree_slew_flat`, with its cause);
- revision B's clock arrivals, up to 2.6 ps from revision A's with the clock hold of bea4f19 on the RTL before
  b97c97a and up to 2.664 ps on the present RTL (`signoff/pending`, with its cause);
- a `make signoff` run from one commit without a stop on the present RTL: the run of
  `runs/ctx_cache_retry/record.rst` was stopped once and resumed by phases;
- the routing ECOs' retry of the detailed route on DRT-1231 has met no real stop yet (none of the routing ECOs of
  that run stopped); the cause of the stop is read from the router's code and agrees with every stop seen, but was
  not reproduced (`runs/ctx_cache_retry/record.rst`);
- the top's stages after its detailed route, revision B's stages and the hand-off views are remade by the dates
  of their inputs, not by their content (the stages up to the detailed route use content stamps): a script given a
  new date with the same content makes make redo every stage after it, which stopped the run of
  `runs/ctx_cache_retry/record.rst` once.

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
setup at SS through it holds. Each routing ECO (after the clock ECO and after each timing ECO round) legalizes and routes the changed cells' nets globally in one session and routes in detail in another, which runs again, with the stopping net's wires taken and its guides kept, while the router stops with DRT-1231 on a net that it did not route. A flat threshold-voltage stage ahead of the final stage gives the top's cells on paths
under 20 ps of flat setup the SLVT cell of their size, since the 5% derates on the partition's own paths are not in
its Liberty view. Revision B moves the host input port buffers to their pins, re-places the logic that drives the
host outputs through reset gates for the new pins, puts each host output's port buffer that stands off the way
between its driver and its new pin, routes the long nets of its port paths near the margin on the upper layers,
sizes the port paths on its routed extraction, repairs the slew of its longer port nets, and holds revision A's
clock wires through its detailed route and its routing ECO's, with keep-outs beside them and beyond their ends;
after each of those routes the router's checker runs over the die, and a net of revision B that a marker pairs with
a clock wire is routed again with them held.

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
| `bash .ci/run` | the test command: function checks with mutants and coverage, the routing ECOs' retry check, the partition flow through placement with its floorplan check, and early sign-off of both levels |
| `make bank`, `make top` | each level from synthesis through the clock tree, routing, fill and GDS, with reports |
| `make model` | the Murphi models and their variants (outside CI, about 12 minutes) |
| `make rev_b` | revision B, the I/O ECO, on revision A's routed top, in `build/ctx_cache_b/`: pins and port buffers moved, port paths repaired, long port-path nets routed on the upper layers, detailed route with revision A's clock wires held and checked, the router's checker over the die and a reroute of any revision B net paired with a clock wire, timing ECO on the routed extraction, routing ECO (held and checked the same way), GDS, port timing reports and the pin-order check |
| `make check-clock-hold-faults` | the clock hold's release check on injected faults (an obstruction lost, a clock sink moved, a clock wire given to another net); passes only if each is caught |
| `make check-clock-rip-faults` | the clock rip step on a checker report with a line that it does not read (must stop) and with an injected marker that pairs a clock net with a host net at its moved pin (must take that net's wire) |
| `make check-route-retry` | the routing ECOs' retry of the detailed route (`flow/scripts/route_retry.sh`) on a stand-in route session: two stops with DRT-1231 are routed at the third run; a repeated pin, another error and too many stops each fail |
| `make rev_b-changes` | revision B's change list with the clock arrivals of both revisions, `runs/ctx_cache_b/changes.txt` |
| `make signoff-checks`, `make signoff-checks-b` | the project's own checks (flat timing, clock insertion and tree slew, SLVT share, four-state reset, scan shift) on revision A's or revision B's sign-off run |
| `make release-record CLOSURE_BUILD=<folder>` | the release run's record of routed databases and GDS against the closure run's build folder, `runs/release/layouts.rst` |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in `build/handoff/` |
| `make -j2 NUM_CORES=12 BANK_CORES=6 signoff` | every level and revision B from a clean checkout, the sign-off command on each (at the release bars, `--release`, unless `SIGNOFF_FLAGS=` is given), the project's own checks on both revisions and the hand-off views; with `-j2` the partition's sign-off runs beside the top's build and revision A's beside revision B's. The closure runs used 12 threads for the top and 6 for the partition, and a detailed route repeats only at the same count |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.
