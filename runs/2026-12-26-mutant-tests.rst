Directed tests for the slip count and cm_corr saturation
========================================================

Two groups of mutants in ``doc/design_review.rst`` had no failing test: a
bit of ``16'hFFFF`` in the slip count's saturation (M2) and bits 1 to 16 of
cm_corr's lower threshold (M3). No run that fits the bench reaches either,
so we wrote a directed test for each, on one unit alone, and ran every
mutant of the two constants against it in a copy of ``rtl/`` outside the
repository. All runs are at commit 2875bc2, with the RTL as committed.

Tests
-----

- ``tests/cases/asrc_lane_slip_tb.sv`` runs ``asrc_lane`` with its ADC clock
  600 ppm fast, setpoint 1,792, the loop off and R_nom at R_MIN, so the
  buffer fills and the lane slips at the full end. ``go`` stays high, so each
  fall of ``sts_running`` is one slip. The count may step only by one and
  never past the slips seen, must equal them (capped at 65,535) whenever the
  lane enters RUN again, and must never leave 0xFFFF. The run ends 4,096
  slips past the limit.
- ``tests/cases/asrc_cm_tracker_tb.sv`` runs ``asrc_cm_tracker`` with its
  integral and eligible inputs driven by the bench, and compares cm_corr in
  every cycle with the update rule of ``doc/plan.rst`` (Common-mode tracker)
  at the sample and update edges of ``doc/interface.rst`` (Latencies). With
  one eligible lane and cm_shift 7, cm_corr moves by exactly the integral
  divided by 128. For each k from 16 down to 1 it is stepped onto each limit
  from 2^k + 1, 2^k, 2^k - 1 and 1 inside it, then pushed past it by 1 and
  by 2^k. Around this, 800 random updates cover any eligible set, integrals of
  every size and cm_shift 7 to 12, and a cleared enable zeroes cm_corr for
  three updates.

Both are make targets (``slip-saturation`` and ``tracker-saturation``) and
steps of ``scripts/check.sh``, so CI runs them. The tracker test cannot be
an extra bench of sign-off: such a bench drives the design's own top, whose
ports cannot set the tracker's integrals freely, and it would not count at a
release. We had expected the slip test to be too long for CI, but the
simulator takes under a second for its 1.8 million lane cycles.

Commands::

  make slip-saturation
  make tracker-saturation

For each mutant the same targets ran on the copy, with its own folder::

  make slip-saturation LANE_RTL="<the lane's files in the copy>" SLIP_SATURATION_DIR=<folder>
  make tracker-saturation TRACKER_SATURATION_RTL="<the tracker's files in the copy>" TRACKER_SATURATION_DIR=<folder>

Results
-------

From the two logs::

  count reached 0xFFFF at core cycle 1719755, slip 65535
  69631 slips in 1827236 core cycles, 4096 of them after the count reached 0xFFFF at cycle 1719755
  SLIP SATURATION PASS
  1762 updates, 112729 core edges, 282 values within 2^17 of -2^27 and 47 of 2^27 - 1
  TRACKER SATURATION PASS

The lane's own assertions (one row per cycle, no read of the row being
written) held throughout the slip run. The same slip bench, built as a
compiled two-state model in the simulator's Verilator mode, printed the same
cycle numbers in 9.2 s.

The lane slipped every 26.2 core cycles on average, where the review had
estimated about 90. We read this as the occupancy W - rn moving by a row
whenever W and rn step on different cycles, so that a slip comes as soon as
the mean occupancy lies within a row of the full end.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulated
     - Wall time (three runs)
   * - ``slip-saturation``
     - 1,827,236 core cycles
     - 0.27 to 0.35 s
   * - ``tracker-saturation``
     - 112,729 core cycles
     - 0.11 to 0.15 s

The machine's load average was about 7.4 during these runs.

Mutants
-------

The lower threshold was mutated as the 29-bit value ``29'sh18000000`` with
one bit inverted, and also as ``-(2^27 + 2^k)`` in case a bit of the
literal's magnitude is inverted instead. Every mutant's target exited with
status 2 except those marked as passing.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - None, either test
     - passes
   * - M2, bit k of ``16'hFFFF`` (k = 0 to 15)
     - fails at slip 65,536 - 2^k on entering RUN (bit 0 at 65,535, bit 7 at
       65,408, bit 15 at 32,768: count 0x7FFF, expected 0x8000)
   * - M2, the compare with 0xFFFF removed
     - fails at slip 65,536: the count left 0xFFFF for 0x0000
   * - M3, lower threshold bit 0
     - passes (equivalent)
   * - M3, lower threshold bits 1 to 15
     - fails at -2^27 + 1: cm_corr 0x8000000, expected 0x8000001
   * - M3, lower threshold bit 16
     - fails at -2^27 + 2^16 - 1
   * - M3, lower threshold bits 17 to 28
     - fails
   * - M3, lower magnitude bits 0 to 16
     - fails at -2^27 - 1: cm_corr 0x7FFFFFF, expected 0x8000000
   * - M3, upper threshold bit 0
     - passes (equivalent)
   * - M3, upper threshold bits 1 to 7
     - fails at 2^27 - 2: cm_corr 0x7FFFFFF, expected 0x7FFFFFE
   * - M3, upper threshold bits 8 to 28
     - fails

Not run
-------

- No sign-off run. Its mutation check draws its own mutants and runs only
  the bench, so these tests do not count there.
- The slip count reaches its limit through full-end slips only. Empty-end
  slips add to the same register and are checked below the limit by
  ``slip_empty``.
- Each target runs one seed. The tracker test also passed with seeds 2 to 5
  by hand.
- The tracker test takes its sample and update edges from the top's
  latencies, which hold because the top gives the tracker the raw
  ``core_rst_n``. The tests were not run on the netlists.
