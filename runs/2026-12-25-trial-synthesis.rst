Trial synthesis and the choice of TAPS
======================================

The lane was synthesized at the slow corner with the first complete RTL, for
three values of ``TAPS``, with the project's constraints and medium effort.
The worst slack is with ideal clocks, before any repair.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Worst slack, ideal clocks
   * - 4
     - 26,448
     - 5,295
     - -32 ps
   * - 6
     - 34,499
     - 6,565
     - -44 ps
   * - 8
     - 42,808
     - 7,835
     - -120 ps

Six taps brings the lane nearest the planned 36,000 cells, and
``model/loop.py`` gives it 0.90 LSB rms of interpolation error against 1.04
for five taps and 1.32 for four, so ``TAPS`` stays at 6. The negative slacks
were in the Booth product stage, the slot multiples and the sum stage, all of
which the placed lane later met (``2026-12-25-lane-placement.rst``).

The top's own logic synthesized to 15,257 cells with the lanes as black
boxes, against the plan's estimate of 28,000. The function is complete (ADC
capture 1,536 registers, channels 1,408, bank 1,271, launch 984, tracker 515,
link 336, slave 161), so nothing was added to reach the estimate.
