Release notes
=============

Release 1.0 of ``ctx_cache`` is to hold both levels (the top ``ctx_cache`` and the partition ``ctx_bank``) in two
revisions: revision A, built from this repository's RTL and flow, and revision B, the I/O ECO of revision A's routed
top that moves the AXI4 master pins to the south edge and raises the request port's budget to 520 ps.

**Release 1.0 is made on the release run below.** Every level of both revisions was built by ``make signoff`` in a
clean clone and signed off at the release bars: the partition (SIGNOFF PASS, 29 checks), revision A's top (SIGNOFF
PASS, 30 checks) and revision B's top (SIGNOFF PASS, 31 checks), and the project's own checks pass on both
revisions. That run was stopped once and resumed, and the clone was brought forward between its phases
(``runs/release/record.rst``); a run from one commit without a stop has not been made. One item stays open
(``signoff/pending``): revision B's clock arrivals differ from revision A's by up to 5.9 ps, since its detailed
route reroutes four clock leaf nets.

**After release 1.0.** The RTL has changed: the request port fails the requests that it holds when their line's
refill fails (b97c97a; interface manual, section Order on one line), and ``READ_MISSES`` and ``WRITE_MISSES`` count
the requests that it fails. On that RTL the partition (SIGNOFF PASS, 29 checks), revision A's top (SIGNOFF PASS,
30 checks, flow of 7c549a0) and revision B's top (SIGNOFF PASS, 31 checks, flow of 4d51188 on that revision A) sign
off at the release bars, and the hand-off views of both revisions are built (``runs/ctx_cache_held/record.rst``).
The project's own flat clock-tree slew check fails on both of those revisions (85.3 and 85.2 ps against 60 ps at
11 pins; ``signoff/pending``), and revision B's clock arrivals differ from revision A's by up to 2.664 ps at SS with
every clock wire kept (``signoff/pending``). Built from an empty build folder on the flow of 0b14f3b, whose routing
ECOs run their detailed route again while it stops with DRT-1231 (``runs/ctx_cache_retry/record.rst``), the
partition signs off at the release bars (SIGNOFF PASS, 29 checks), and revision A's top signs off at the release
bars (SIGNOFF PASS, 30 checks) and passes every own check, the flat clock-tree slew at 59.2 ps among them, with
revision A's hand-off views built. That run was stopped once and resumed by phases. Revision B on that revision A
was not finished: its detailed route still read two shorts on M4 after 60 iterations when the run was stopped. So the next release is not yet made, and release 1.0's layouts and hand-off
views remain those of the RTL before b97c97a.

Contents
--------

- RTL (``rtl/``), SRAM models (``macros/``), testbench (``tb/``), reference model (``model/``) and protocol models
  (``murphi/``).
- Constraints of both levels and modes, and revision B's (``constraints/ctx_cache_b_func.sdc``,
  ``constraints/ctx_cache_b_shift.sdc``).
- The flow of both levels and of revision B (``make bank``, ``make top``, ``make rev_b``), and the hand-off views of
  each revision (``make handoff``): GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without power
  pins, SPEF per corner and the SDC of each mode, for the top and for the partition. No netlist, database, GDS, SPEF
  or log is committed; ``make`` builds them.
- Sign-off configurations: ``signoff/ctx_bank.toml``, ``signoff/ctx_cache.toml`` and ``signoff/ctx_cache-b.toml``
  with revision B's targets in ``signoff/ctx_cache-b.targets.toml``.
- The reference manual: specification, interface manual, integration notes, protocol models, verification manual and
  review table.

Verdicts on the closure runs
----------------------------

These runs were made in the working build, stage by stage, not by one command from a clean checkout.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - sign-off run
     - ``--release``
   * - ``ctx_bank``
     - flow of 53cea3f (``runs/ctx_bank_slew/record.rst``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (run at 2456b3d)
   * - ``ctx_cache`` (revision A)
     - flow of 4204d42 (``runs/ctx_cache_eco2/record.rst``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, the record check included (run at 172fa71)
   * - ``ctx_cache`` (revision A)
     - flow of a36d0ef, with the flat stage (``runs/ctx_cache_flat/record.rst``)
     - 29 checks passed; ``record`` failed on the setup figure that the run moved, renewed by
       ``--only slack --record``
     - not run
   * - ``ctx_cache-b`` (revision B)
     - flow of 172fa71 (``runs/ctx_cache_b/record.rst``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, the record check included (run at 4ad1db2)

The project's own checks on the same runs:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat timing (``scripts/flat_checks.py``)
     - fails on 4204d42: *(estimate)* setup -14.2 ps at SS on five paths into bank 3's input registers; passes on
       a36d0ef: *(estimate)* +11.8 ps at SS, hold +5.3 ps at FF
     - fails: *(estimate)* -17.8 ps at SS on the same paths (flow of 172fa71, before the flat stage)
   * - clock insertion and skew, per domain and mode
     - passes: core 490.0 ps, 49.5 ps of skew at SS
     - passes: the same figures
   * - clock-tree slew
     - passes: 58.4 ps at most
     - passes: 58.4 ps at most
   * - SLVT share
     - passes: 7.24% (8.27% on a36d0ef)
     - passes: 7.26%
   * - four-state reset and scan shift (gate level)
     - pass, on the clean run of 6c530e6
     - pass: no control output unknown after both resets; 16 chains of 1,948 to 1,949 flops shift

The release run
---------------

``make -j2 NUM_CORES=12 BANK_CORES=6 signoff`` in a clean clone of the repository (``runs/release/record.rst``). The
clone was made at 5f7a32b, ran both levels through the top's global route, and was stopped. It was then brought
forward to 262ec8d and the same command run again, which redid no stage whose inputs were unchanged; before the
stages that their changes touched it was brought forward to a36d0ef, b116128, 938f58b and b340321. The resumed
command ran revision B's own checks beside revision B's sign-off run, whose files they read, so they were run again
after it by hand; b340321 gives them a phase of their own. The partition and revision A are byte-identical to the
closure build's (``runs/release/layouts.rst``; the GDS compared without the writer's dates).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict in the release run
   * - ``ctx_bank``
     - ``signoff run signoff/ctx_bank.toml --release``: SIGNOFF PASS, 29 checks (*(estimate)* setup +11.7 ps at SS,
       hold +4.2 ps at FF); ``make``'s own run, made before the sign-off targets took ``--release``: SIGNOFF PASS,
       28 checks
   * - ``ctx_cache`` (revision A)
     - ``make``'s sign-off at the release bars: SIGNOFF PASS, 30 checks (*(estimate)* setup +23.4 ps at SS, hold
       +5.5 ps at FF, shift +5.2 ps)
   * - ``ctx_cache-b`` (revision B)
     - ``make``'s sign-off at the release bars: SIGNOFF PASS, 31 checks (*(estimate)* setup +16.8 ps at SS, hold
       +9.5 ps at FF, 233 cells added or moved against 1,273, frozen logic, clock tree, outline and ports unchanged)

The project's own checks on the release run:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat timing (``scripts/flat_checks.py``)
     - passes: *(estimate)* setup +11.8 ps at SS, hold +5.3 ps at FF
     - passes: *(estimate)* setup +11.8 ps at SS, hold +5.3 ps at FF
   * - clock insertion and skew, per domain and mode
     - passes: core 490.0 ps, 49.5 ps of skew at SS
     - passes: the same figures
   * - clock-tree slew
     - passes: 58.4 ps at most
     - passes: 58.4 ps at most
   * - SLVT share
     - passes: 8.27%
     - passes: 8.39%
   * - four-state reset and scan shift (gate level)
     - pass: no control output unknown after both resets; 16 chains of 1,948 to 1,949 flops shift
     - pass: the same

Estimates
---------

Figures marked *(estimate)* rest on the partition's Liberty abstract, through which sign-off times the top, or on
typical-only SRAM views. The kit's Liberty views of all three SRAMs (``fakeram_256x128`` and ``fakeram7_64x28`` in
the banks, ``fakeram7_64x256`` in the victim buffer) hold one operating condition, tt_1.0_25.0, so the SRAMs'
clock-to-output delay and their setup and hold at SS and FF are typical figures. The constraints give their delays
10% derates, which do not act on their setup and hold checks, and ``fakeram7_64x256`` has only the power that its
Liberty states. The partition's setup and hold slacks, every flat timing figure and the top's timing, power and IR
figures are therefore estimates.

Open items
----------

- A release run from one commit without a stop (the release run above was resumed and brought forward between its
  phases). The flow of both levels and both revisions takes about seven hours in one go, from the release run's own
  stages: both levels through the top's global route 1 hour 30 minutes, the top's detailed route, ECOs and GDS
  3 hours 15 minutes, revision B's build 1 hour 5 minutes (beside revision A's sign-off), revision B's sign-off
  40 minutes and its own checks 17 minutes.
- Weaknesses listed as open in the review table: the timing ECO of revision A lists cells that only changed flavour
  for its routing ECO; the slew repair's buffers start as BUFx2; revision A's flow does not read output ports' slews;
  revision B's detailed route reroutes four clock leaf nets (row ``revision_b_clock_arrivals``; after release 1.0
  the detailed route keeps every clock wire, and the arrivals come within 2.6 ps).
