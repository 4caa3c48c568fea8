Both levels from an empty build folder, stopped at revision A's routing ECO
===========================================================================

The build folder of ``runs/ctx_cache_split/record.rst`` was lost with its machine, so both levels were built again
from committed files: ``make -j2 NUM_CORES=12 BANK_CORES=6 signoff`` in a fresh clone with an empty build folder
and an empty HOME, on the RTL of b97c97a. The run did not reach revision A's GDS: the top's first routing ECO
stops with DRT-1231, and no sign-off of either top, no revision B and no hand-off view came of it. Times are UTC,
2026-12-29.

History
-------

- 14:57, clone at 37525cb: make stopped reading its rules with ``No rule to make target build/ctx_bank/final.spef``.
  The flat threshold-voltage stage reads the partition's SPEF, which the final stage writes but no rule named; a
  build folder that already held the file had hidden it. 7c6e897 names it with the final stage's other outputs,
  and a read of make's database (``make -pRrq``) finds no other prerequisite under ``build/`` without a rule.
- 15:04, clone at 7c6e897, the same command. The partition's GDS and views came first, the top's placement
  reports failed (``xvfb-run`` was not installed on the new machine; Debian's xvfb was then installed), and the
  top went on through its clock tree, global route and detailed route (0 violations, 16:59) and its clock ECO
  (17:20).
- 17:27 to 17:58, the first routing ECO of the timing ECO's 5,632 cells (9,767 nets lose their wires) stopped in
  its second iteration with ``[ERROR DRT-1231] Pin u_victim_buffer.u_tags.gen_tag\[14\].tag_q\[29\]$_DFF_P_/SI
  does not have access point``. The command's later phases reran the stage, which stopped again at the same point,
  and the command was stopped.
- Two changes to the stage were tried on the same database with the command's phases resumed in the clone, and
  each stopped the same way, at the same pin in the second iteration, after the same 46,495 violations at the end
  of the first: the detailed route in an OpenROAD process of its own on the written database, as revision B's routing ECO
  runs since 4d57c4f (b6f52e7), and that process with the pin access that the earlier routes stored in the
  database (each instance's access index, the masters' access points, each pin's preferred one) dropped
  (f97906e). Both were taken back (534c27f); the stage is as at 7c6e897.

``eco_route_stops.txt`` holds the ends of the three runs' logs.

What was found on the stopping pin
----------------------------------

Read on the databases of the run (``openroad`` runs on ``route.odb``, ``clock_eco.odb``, ``eco_timing.odb`` and
the database of the routing ECO written just before its detailed route):

- the flop ``SDFHx1_ASAP7_75t_L`` stands at (403.542, 62.100) um, R0, in every one of them, the stage's
  legalization included; the hold buffer ``hold28344`` that drives its scan input (net ``net28341``, two pins,
  routed) and the five cells beside them that were read kept their places and masters through the timing ECO, and
  none of these seven cells is in the timing ECO's list of changed cells;
- each of the flop's pins keeps its preferred access point from the top's detailed route up to the routing ECO's
  detailed route;
- the stage held no net with a wide rule as special wiring (``0 routed nets with a rule held``).

So the router takes up a net that the ECO did not touch, in a window of its second iteration, and finds no access
point for one of its pins, which pin access had served. The cause inside the router is not known. The same error
stopped revision B's routing ECO on the layouts of b97c97a (4d57c4f) and the clock ECO's routing ECO on a scan
enable pin (13a054d); each of those was met by a change that does not apply here (revision B's clock hold; the
clock ECO routing only clock nets).

What the run did measure
------------------------

The partition, ``signoff run signoff/ctx_bank.toml --release`` from ``make`` (``signoff_ctx_bank.log``): **SIGNOFF
PASS, 28 checks**; not applicable: lock (the clone has no lock folder beside it; the working checkout's run passes it
as the 29th check), frozen, antenna, rebuilt, levels, faults. Its figures are those of the partition of
``runs/ctx_cache_held/record.rst`` to the digit: *(estimate)* setup +11.7 ps at SS, hold +4.2 ps at FF, static IR
drop 1.523%, power 52.30 mW at TT, clock latency 173.6 ps, skew 37.9 ps, port skew 16.7 ps, 31,285 placed cells.
The partition's flow repeats from an empty build folder at 6 threads.

The top's clock ECO on its detailed route's extraction (``clock_eco.txt``, excerpt of the stage's reports): 17 tree
pins over the guard of 55 ps at SS in func, worst 79.8 ps at ``clkbuf_leaf_27_u_request_port.skid_clk/A``; 2 delay
buffers added and 16 taken out in 16 groups (target 495.5 ps), 4 riser buffers, 5 drivers grown and 4 nets split
(``clktap_top_1``, ``clktap_top_8`` and the request port's head and skid gate trees; the pins below
``clktap_top_4``, split in the closure run, were under the guard here). On the extraction after the clock ECO no
tree pin is over the guard at SS in func, and the top registers' arrivals span 176.9 to 528.6 ps (mean 495.0 ps).
These are the flow's own readings, not the project's flat check, which reads the sign-off run of a finished layout.

The top's detailed route differs from that of the closure run (whose clock ECO split five nets at a target of
498.4 ps): that run's top stages up to its detailed route were kept from builds of earlier flow commits, whose
content stamps matched, and its partition was the one of ``runs/ctx_cache_held/record.rst``. Which input made the
two detailed routes differ was not found.

What stays open
---------------

- Revision A's routing ECO on a top built from an empty build folder stops with DRT-1231; until it routes, ``make``
  cannot build revision A, revision B or the hand-off views from committed files.
- The last finished layouts are those of the closure runs: revision A of ``runs/ctx_cache_split/record.rst`` (flow
  of 37525cb, SIGNOFF PASS with 30 checks, every own check passing, flat clock-tree slew 59.2 ps), and revision B of
  ``runs/ctx_cache_held/record.rst`` (flow of 4d51188 on revision A of 7c549a0, SIGNOFF PASS with 31 checks, flat
  clock-tree slew 85.2 ps). Revision B has not been built on the revision A of 37525cb.
