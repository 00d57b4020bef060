Release 1.0: runs S17, S18 and S19
==================================

What was run
------------

A clean checkout of commit c08e8ed, with an empty ``build/`` and an empty
home folder, on a machine that held no earlier build:

1. ``make THREADS=7 lane-gds lane-abstract``, then the top's netlist, then
   ``make top-gds`` and ``make top-b-gds`` side by side, 7 threads each
   (00:51 to 01:05 UTC). ``make signoff`` builds the same targets one after
   the other; they were built first only to run the two tops side by side.
2. ``make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release``
   (01:05 to 04:50 UTC): the whole sign-off of each level with the release
   bars, one level at a time, then the project's own checks, then the
   hand-off views.

The three sign-off runs gave SIGNOFF PASS, and every own check passed. The
views step then stopped on the top: the script that writes the top's cuts
near its edge into its abstract (``flow/common/abstract_cuts.py``) could not
read the DEF's single-cut M6-M7 vias, which are written without ``ROWCOL``,
as DEF allows::

  abstract_cuts.py: via via6_7_312_120_1_1_340_80: cannot read - via6_7_312_120_1_1_340_80 + VIARULE M7_M6 ...

so ``make signoff`` ended with status 2. Commit a6550c0 reads a missing
``ROWCOL`` as one cut. ``make views`` at a6550c0, in the same build folder
and on the same layouts, then built the views of all three levels (below).
A whole ``make signoff`` from a clean checkout of a6550c0 has not been run.

Sign-off
--------

S17, ``asrc_lane``, release bars::

  PASS  slack        42 of 42 items passed, 109 s
  PASS  drc          3 of 3 items passed, 402 s
  PASS  ir           2 of 2 items passed, 824 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS asrc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S18, ``asrc`` (revision A), release bars::

  PASS  mutants      2 of 2 items passed, 835 s
          note: survivor 0 (all): rtl/asrc_lane_read.sv:199: bit 1 of a constant inverted in 'state_next == STATE_PRIME', ...
  PASS  drc          3 of 3 items passed, 2901 s
          note: the deck ran on 293 of the die's 1464 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 5259 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=511.36 period_ns=0.74074 setup_slack_ns=0.092983 hold_slack_ns=0.014917 ...
  SIGNOFF PASS asrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S19, ``asrc_b`` (revision B), release bars::

  PASS  frozen       2 of 2 items passed, 122 s
  PASS  drc          3 of 3 items passed, 2339 s
          note: the deck ran on 279 of the die's 1392 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 4492 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=510.71 period_ns=0.74074 setup_slack_ns=0.063775 hold_slack_ns=0.017074 ...
  SIGNOFF PASS asrc_b: 31 passed; not applicable: antenna, rebuilt, faults

The record check compares each run's figures with ``runs/signoff.csv``, which
runs S14 to S16 wrote. Every figure read from the three reports equals the
figure of the run it repeats:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, S14 / S17
     - Top A, S15 / S18
     - Top B, S16 / S19
   * - Setup at SS
     - +11.1 / +11.1 ps
     - +93.0 / +93.0 ps
     - +63.8 / +63.8 ps
   * - Hold
     - +8.3 / +8.3 ps
     - +14.9 / +14.9 ps
     - +17.1 / +17.1 ps
   * - Drop (estimate)
     - 0.53% / 0.53%
     - 1.04% / 1.04%
     - 1.08% / 1.08%
   * - Power (estimate)
     - 60.6 / 60.6 mW
     - 511.4 / 511.4 mW
     - 510.7 / 510.7 mW
   * - Utilization
     - 53.8% / 53.8%
     - 75.2% / 75.2%
     - 80.0% / 80.0%

Own checks
----------

From the same ``make signoff``::

  PASS asrc_lane floorplan: 503 pins, 38905 components
  PASS SLVT 6.7% of 38902 cells (L 12242, R 24051, SL 2609), limit 25%
  PASS SLVT 10.5% of 40349 cells (L 12805, R 23321, SL 4223), limit 25%
  PASS SLVT 8.8% of 39208 cells (L 12589, R 23176, SL 3443), limit 25%
  PASS asrc floorplan: 2700 pins, 196955 components
  PASS asrc floorplan: 2700 pins, 166297 components
  SCAN SHIFT PASS: 4 chains
  SCAN SHIFT PASS: 34 chains
  SCAN SHIFT PASS: 34 chains
  RESET CHECK PASS
  FLAT TIMING func slow setup 14.9 ps hold 26.2 ps
  FLAT TIMING func fast setup 284.7 ps hold 1.8 ps
  FLAT TIMING shift slow setup 203.3 ps hold 26.2 ps
  FLAT TIMING shift fast setup 456.2 ps hold 10.8 ps
  FLAT TIMING func slow setup 14.9 ps hold 26.8 ps
  FLAT TIMING func fast setup 278.6 ps hold 7.1 ps
  FLAT TIMING shift slow setup 183.8 ps hold 26.8 ps
  FLAT TIMING shift fast setup 411.0 ps hold 10.8 ps
  COMPARE PINS PASS: 1544 west, 968 east and 70 south pins equal, 118 north pins in order at the same x on the new edge; keep-out blockages equal: PLACEMENT (0.000 0.000 35.154 48.870); die height 609.1

The first four flat timing lines are revision A's, the last four revision
B's.

Views
-----

``make views`` at a6550c0, in the release's build folder (04:57 to 05:00
UTC)::

  ABSTRACT CUTS: 404873 vias read, cuts within 2.0 um of the edge: V1 357646, V2 32608, V3 13915, V4 8285, V5 679, V6 623, V7 275
  ABSTRACT CUTS: 389397 vias read, cuts within 2.0 um of the edge: V1 341834, V2 32753, V3 14165, V4 8286, V5 633, V6 543, V7 275
  VIEWS asrc_lane: 12 files in .../build/views/asrc_lane, sign-off verdict PASS
  VIEWS asrc: 12 files in .../build/views/asrc, sign-off verdict PASS
  VIEWS asrc_b: 12 files in .../build/views/asrc_b, sign-off verdict PASS

Each level's folder holds its GDS (the tops' with the lanes merged in), the
final netlist, the LEF abstract, Liberty and SPEF at the slow, typical and
fast corners, the constraints of the func and shift modes and the sign-off
report, whose GDS hash the step matched against the GDS it copied. The
cuts near the edge make the tops' LEF abstracts large (32 MB at revision A).

Rebuild at a6550c0
------------------

A second clean checkout, of a6550c0, built the lane, its abstract and both
tops again with 4 threads (05:07 to 05:24 UTC, beside CI). Against the
release build, the final DEF, netlist and SPEF of all three levels and the
lane's LEF and three Liberty views are equal byte for byte, and each GDS
holds the same geometry (klayout's layout comparison); the GDS files differ
only in their date stamps, so their hashes differ from those that the
sign-off reports name.

Times
-----

With 14 jobs, the lane's sign-off took 15 minutes (01:05 to 01:19 UTC),
revision A's 88 (to 02:47) and revision B's 75 (to 04:02). The routing check
was the longest part of each top's run (5,259 s and 4,492 s), longer than in
S15 and S16, while CI ran beside it for the first hour. The own checks and
the views that failed took the remaining 48 minutes.
