Directed tests for the surviving mutants
========================================

The lane's first sign-off (S1) left four mutants alive, and the top's whole
run (S2) one more:

- the ADC-side reset synchronizer's output stuck released;
- ``sts_adc_reset`` stuck low;
- the slip count's compare with 0xFFFF stuck at 0, so the count never moves;
- bit 3 of the write pointer's reset value;
- at the top, the address of the first buffer read in PRIME.

With all twelve runs at the lane (S6) all four were caught, the slip count by
the ``LANE_SLIPS`` reads of ``slip_full``, but the others only by checks
written for other cases: a status read that happened to see the occupancy
move, and a restart in ``settings_in_reset`` that happened to come before the
first write. The saturation of the slip count itself was never reached. The
top's coverage also missed the two saturation arms of cm_corr
(``asrc_cm_tracker.sv`` lines 198 to 201). We added directed checks for each
case. The RTL is unchanged.

The bench holds twelve runs, the most that sign-off's bench check accepts, so
the new checks are phases of existing runs, and the run lists of
``design.json`` and ``designs/asrc_lane.json`` are unchanged. The two levels
run the same list.

- ``adc_reset``: lane 0's ADC reset alone in mid-traffic. Its setpoint (256)
  is written while the reset is held, and eight ``LANE_STATUS`` reads must
  give exactly 0x00000004 (OFF, ADC reset seen, W and occupancy at zero).
  The release comes just after an ``adc_clk`` edge, so the lane leaves OFF
  while W is still zero, and only rows written from row 0 can prime it. The
  first valid beat may not come before rows 0 to 7 can be written (21.2 ns);
  it came 23.59 ns after the release and matched the model.
- ``tracker``: after the integral limits, lane 0 runs alone with R_nom at 0,
  so its ratio stays at R_MIN, its integral at 2^27 - 1, and cm_corr climbs
  by 2^20 - 1 per update to 2^27 - 1, where four more updates hold it. Lane 1
  then joins at its lower integral limit, so each update takes 1 off, and
  ``CM_CORR`` must read 0x07FFFFFE. With R_nom at 0xFFFFFFFF the same is done
  down to -2^27 (0xF8000000). Every ``CM_CORR`` read on the way is compared
  with the model.

Sign-off's lines after the change::

  PASS  bench        24 of 24 items passed                     (top; the lane 16 of 16)
  PASS  coverage     3 of 3 items passed                       (top 504 of 504 lines, 199 of 199 branches)
  PASS  mutants      2 of 2 items passed                       (top 29 of 30 and 20 of 20; lane 30 of 30 and 20 of 20)
        note: survivor 0 (all): rtl/asrc_lane_read.sv:199: bit 1 of a constant inverted in
        'state_next == STATE_PRIME', in the logic of u_lane3.u_read.address_base

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S1, S2, S6)
     - After (S7)
   * - Bench runs passing, top / lane
     - 12 / 12
     - 12 / 12
   * - ``bench_lane_msps``
     - 26,563
     - 26,563
   * - Simulation time of all runs, top / lane
     - 17.1 s (unchanged bench, same day) / 13.9 s (S6)
     - 15.3 to 18.7 s (two runs, under varying load) / 15.3 s
   * - Longest run (``tracker``)
     - 3.2 s, 6 us simulated
     - 6.2 s, 21 us simulated
   * - Top coverage, lines / branches
     - 99.2% / 99.0%
     - 100% / 100%
   * - Lane coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - Top mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Lane mutants, all / control
     - 30 of 30 / 20 of 20 (S6); 28 of 30 / 18 of 20 (S1)
     - 30 of 30 / 20 of 20

Each targeted mutant was also built into a copy of the RTL and run against
the new phases alone. The synchronizer stuck released failed the
first held status read (0x00200004, occupancy 32), ``sts_adc_reset`` stuck
low failed it too, and every one of the seven bits of the write pointer's
reset value failed the restart, by its timing or by the model. In the tracker
phase every bit of both saturated values failed, and every bit of the
thresholds except those listed in ``doc/design_review.rst`` (M3).

Three cases keep no failing test, with the reasons in
``doc/design_review.rst``: the PRIME read address is equivalent (M1, the top's
survivor above, which passes every run with the mutant in place), the slip
count's saturation takes about 5.8 million core cycles within the ADC clock
range (M2), and the low bits of cm_corr's thresholds are out of reach (M3).

Not run: the gate-level simulation, so the longer ``tracker`` run has not been
timed on the netlists; mutants under another seed; a whole sign-off run. The
bench's stated budget in ``design.json`` is 13 s, which the runs already
exceeded before this change (17.1 s).
