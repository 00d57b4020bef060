Release 1.1 sign-off runs
=========================

Release 1.1 adds spare cells to every level and closes the findings of
release 1.0's hand-off. Its layouts come from commit f5c123c; the commits
after it change only documents, records and the figures of
``runs/signoff.csv``.

Whole runs with the record
--------------------------

The 1.1 layouts changed the recorded figures by more than sign-off's 2% (the
lane's cell area alone by 2.2%), so the record had to be written anew before
a release run could compare with it. A first try ran ``make signoff`` from a
clean checkout of f5c123c with ``SIGNOFF_FLAGS="--release --record"``, and
sign-off refused both flags together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The whole runs were then made one at a time with ``--record`` on the layouts
of the working build, ``signoff run signoff/LEVEL.toml -j 14 --record``:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, SS (ps)
     - Hold (ps)
     - Drop VDD / VSS (estimate)
     - Power (estimate)
     - Time
   * - S20
     - lane
     - SIGNOFF PASS
     - +6.0
     - +8.4
     - 0.62% VDD, 0.67% VSS
     - 61.8 mW
     - 16 min
   * - S21
     - top A
     - SIGNOFF PASS
     - +60.5
     - +23.0
     - 1.06% VDD, 1.05% VSS
     - 520.7 mW
     - 89 min
   * - S22
     - top B
     - SIGNOFF PASS
     - +39.0
     - +25.4
     - 1.06% VDD, 1.05% VSS
     - 520.4 mW
     - 54 min

The last lines of the three runs::

  figures: bench_lane_msps=26563 synth_cells=34660 die_area_um2=12579 core_area_um2=12579 cell_area_um2=6149.5 wire_length_um=1.8736e+05 power_mw=61.75 period_ns=0.74074 setup_slack_ns=0.005958 hold_slack_ns=0.008433 timed_endpoints=26778 exceptions=8 excepted_endpoints=52 max_delays_ns=0.74074
  SIGNOFF PASS asrc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_lane_msps=26563 synth_cells=15312 die_area_um2=1.4275e+05 core_area_um2=1.4275e+05 cell_area_um2=6683.6 wire_length_um=6.1593e+05 power_mw=520.66 period_ns=0.74074 setup_slack_ns=0.060536 hold_slack_ns=0.023035 timed_endpoints=31280 exceptions=8 excepted_endpoints=216 max_delays_ns=0.74074
  SIGNOFF PASS asrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: bench_lane_msps=26563 synth_cells=15312 die_area_um2=1.3415e+05 core_area_um2=1.3415e+05 cell_area_um2=6812.3 wire_length_um=6.1348e+05 power_mw=520.35 period_ns=0.74074 setup_slack_ns=0.039036 hold_slack_ns=0.025383 timed_endpoints=31280 exceptions=8 excepted_endpoints=216 max_delays_ns=0.74074
  SIGNOFF PASS asrc_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The layouts that these runs judged are byte for byte those of a clean
checkout of f5c123c: the clean build made for the first try gave the same
final DEF and GDS for all three levels (sha256 of the GDS, lane ``f311d562``,
top A ``63bee6b8``, top B ``b2b11699``, in both builds, made 34 minutes
apart). Before the GDS dates were fixed, two builds of release 1.0 gave the
same geometry with different bytes.

The project's own checks pass on the same layouts: the floorplan,
utilization, SLVT and keep-out checks, scan shift of all 34 chains at both
revisions and the lane's four, the spare cells at all three levels, the
four-state reset check, the two saturation tests, flat timing in both modes
at both corners for both revisions, the clock figures and the pin
comparison. CI (``make check``) on a clean checkout of f5c123c passed all 29
steps. ``make views`` built the hand-off views of the three levels from the
same layouts and reports (12 files each, each naming a SIGNOFF PASS report).

Release run: S23, S24 and S25
-----------------------------

A clean checkout of commit 8300bef, with an empty ``build/`` and an empty
home folder:

1. ``make THREADS=7 lane-gds lane-abstract``, then the top's netlist, then
   ``make top-gds`` and ``make top-b-gds`` side by side, 7 threads each
   (16:09 to 16:24 UTC). ``make signoff`` builds the same targets one after
   the other; they were built first only to run the two tops side by side.
   The three GDS files have the same sha256 as those that S20 to S22 judged
   (``f311d562``, ``63bee6b8``, ``b2b11699``).
2. ``make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release``
   (16:24 to 19:25 UTC): the whole sign-off of each level with the release
   bars, one level at a time (lane 10 minutes, top A 73, top B 52), then the
   project's own checks, then the hand-off views. It ended with status 0.

S23, ``asrc_lane``, release bars::

  PASS  slack        42 of 42 items passed, 119 s
  PASS  drc          3 of 3 items passed, 441 s
          note: the deck ran on 36 of the die's 138 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 560 s
          note: survivor 0 (all): rtl/asrc_lane_slot.sv:52: 'code[1] && code[0]' stuck at 0 in '!(code[1] && code[0])', ...
  PASS  ir           2 of 2 items passed, 623 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=61.75 period_ns=0.74074 setup_slack_ns=0.005958 hold_slack_ns=0.008433 ...
  SIGNOFF PASS asrc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S24, ``asrc`` (revision A), release bars::

  PASS  mutants      2 of 2 items passed, 796 s
          note: survivor 0 (all): rtl/asrc_lane_read.sv:199: bit 1 of a constant inverted in 'state_next == STATE_PRIME', ...
  PASS  drc          3 of 3 items passed, 2277 s
          note: the deck ran on 293 of the die's 1464 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 4377 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=520.66 period_ns=0.74074 setup_slack_ns=0.060536 hold_slack_ns=0.023035 ...
  SIGNOFF PASS asrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S25, ``asrc_b`` (revision B), release bars::

  PASS  frozen       2 of 2 items passed, 103 s
  PASS  drc          3 of 3 items passed, 1667 s
          note: the deck ran on 279 of the die's 1392 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 3081 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=520.35 period_ns=0.74074 setup_slack_ns=0.039036 hold_slack_ns=0.025383 ...
  SIGNOFF PASS asrc_b: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the three reports equals the figure of S20, S21 and S22, and
the record check compared them with ``runs/signoff.csv``. The deck ran on the
same default draws as S20 to S22 (the same counts of stock-block markers), so
the release run adds no window to ``runs/2026-12-26-deck-draws.rst``.

The lane's mutation check drew a different set of mutants from S20's and
found one survivor, a Booth digit's negate bit in the output slot; the check
passed with 29 of 30 (at least 85% asked). It is M4 in
``doc/design_review.rst``, equivalent at the ports, and the later directed
test ``make slot-booth`` kills it (``runs/2026-12-26-booth-mutant.rst``).
The tops' survivor is M1, as in every earlier run.

Own checks, from the same ``make signoff``::

  PASS asrc_lane utilization 52.2% (target 54.0%), 52.9% with spare cells
  PASS SLVT 6.6% of 39597 cells (L 12409, R 24594, SL 2594), limit 25%
  PASS SLVT 10.0% of 41294 cells (L 13034, R 24140, SL 4120), limit 25%
  PASS SLVT 8.3% of 40652 cells (L 14320, R 22958, SL 3374), limit 25%
  PASS asrc floorplan: 2700 pins, 198478 components
  PASS asrc floorplan: 2700 pins, 173924 components
  SCAN SHIFT PASS: 4 chains
  SCAN SHIFT PASS: 34 chains
  SCAN SHIFT PASS: 34 chains
  PASS 35 spare groups, 665 cells, every input tied, no output loaded, none on a clock net or scan chain; 6565 registers, furthest 25.0 um ...
  PASS 54 spare groups, 1026 cells, every input tied, no output loaded, none on a clock net or scan chain; 6175 registers, furthest 50.4 um ...
  PASS 56 spare groups, 1064 cells, every input tied, no output loaded, none on a clock net or scan chain; 6175 registers, furthest 50.4 um ...
  RESET CHECK PASS
  SLIP SATURATION PASS
  TRACKER SATURATION PASS
  FLAT TIMING func slow setup 9.2 ps hold 20.2 ps
  FLAT TIMING func fast setup 281.7 ps hold 8.3 ps
  FLAT TIMING shift slow setup 238.7 ps hold 20.2 ps
  FLAT TIMING shift fast setup 448.3 ps hold 8.3 ps
  FLAT TIMING func slow setup 9.2 ps hold 28.1 ps
  FLAT TIMING func fast setup 284.9 ps hold 8.3 ps
  FLAT TIMING shift slow setup 129.0 ps hold 28.1 ps
  FLAT TIMING shift fast setup 396.0 ps hold 8.3 ps
  CLOCK FIGURES: 10 clocks at 2 corners, written to .../build/asrc/clock_figures.rst
  CLOCK FIGURES: 10 clocks at 2 corners, written to .../build/asrc_b/clock_figures.rst
  COMPARE PINS PASS: 1544 west, 968 east and 70 south pins equal, 118 north pins in order at the same x on the new edge; ...
  VIEWS asrc_lane: 12 files in .../build/views/asrc_lane, sign-off verdict PASS
  VIEWS asrc: 12 files in .../build/views/asrc, sign-off verdict PASS
  VIEWS asrc_b: 12 files in .../build/views/asrc_b, sign-off verdict PASS

The four flat-timing lines of each revision are func and shift at the slow
and fast corners, revision A first.

What was not run
----------------

- The base-layer comparison of two final DEFs is sign-off's ``[frozen]``
  check with ``keep = ["base_layers"]``; it has nothing to compare until the
  metal-only release, so it was not run here (``doc/plan.rst``, Spare
  cells).
- ``make slot-booth`` was added after the release commit and is not part of
  this ``make signoff``; CI runs it.
- The release run drew the same deck windows as S20 to S22; the windows that
  no draw reached were not checked.
