Lane sign-off pass
==================

The lane at commit 5bc17a3 (dense straps over the register files, the
re-split scan budgets) passed a whole sign-off run, first with ``--record``
to write ``runs/signoff.csv`` (27 checks passed, the last item being the
record's own pending row) and then plainly (S6)::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS asrc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S6
   * - Setup slack, SS
     - +11.9 ps
     - +12.7 ps
   * - Hold slack, FF
     - +3.8 ps
     - +7.5 ps
   * - Static drop, VDD / VSS
     - 1.55% / 1.36%
     - 0.56% / 0.56%
   * - Clock slew at the typical corner
     - 121 ps (43 pins over 60)
     - within 60 ps
   * - Power (workload)
     - 60.4 mW
     - 59.9 mW

Power and drop rest on the register files' typical-only view and are
estimates. The lane's figures for the top's flat timing are in
``2026-12-25-scan-budgets-and-drop.rst``.
