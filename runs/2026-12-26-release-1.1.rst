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

What was not run
----------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the commit
that holds the new record has not been run. It takes about three and a half
hours, and it is what declares release 1.1. Until then release 1.0 (commit
2875bc2) is the last release.
