Lane sign-off, first whole run
==============================

The first routed lane (clock trees, hold repair, global and detailed
routing, fill, GDS) went through a whole sign-off run (15 minutes, six
cores). 24 checks passed and four failed.

::

  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 121.23 ps (at most 60), u_loop.u_gray_sync.sync_first[2]$_DFF_P_/CLK; 43 of 6565 pins over
  FAIL  coverage     2 of 3 items passed
          fail branches: 89.6 % (at most 90), 112 of 125 covered
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.5491 % (at most 1), 10.8 mV at g_buffer[0].u_sram.u_macro (4.18, 27.984)
          fail drop/VSS: 1.3647 % (at most 1), 9.55 mV at g_buffer[1].u_sram.u_macro (19.57, 27.984)
  ERROR record       runs/signoff.csv has no row for the run

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +11.9 ps
   * - Hold slack, FF, func
     - +3.8 ps
   * - Clock skew / latency (SS)
     - 55.9 ps / 258.5 ps
   * - Cells (synthesis) / placed cells
     - 34,660 / 39,385
   * - Utilization
     - 53.9%
   * - Router violations / DRC
     - 0 / 0 (20,360 stock markers not judged)
   * - Power (workload, typical)
     - 60.4 mW, of which 21.0 mW in the register files (an estimate: their
       view is typical only)
   * - Mutants
     - 93.3% and 90.0% caught

Causes and fixes:

- Coverage. The lane's bench description ran only the workload through the
  lane, so the lane's own branches for resets, slips and the integral limits
  were not reached. It now runs all twelve runs of the top's bench.
- IR drop. The register files' supply pins are horizontal M4 stripes 8.17 um
  long, and the lane's M5 straps at 10.08 um pitch cross each 8.36 um wide
  macro at most once, so each macro is fed through one column of vias. The
  fix is a denser M5 grid over the macro row.
- Clock slew. The pins over the limit lie behind one leaf buffer that
  drove the three register files' clock pins (25 fF each) together with
  nearby flip-flops, among them the synchronizers' first stages. Each
  register file's clock pin now gets a leaf buffer of its own, and the
  sign-off clock check passes on the next lane.
- Record. The run table of the sign-off tool is written by a run with
  ``--record``, which follows once the other items pass.

Lane mutants that survived, all within the bars: the ADC-side reset
synchronizer's output stuck released (the restart from W hides it), the ADC
reset status bit at the lane's own level, the slip count's saturation (never
reached), and one bit of the write pointer's reset value (only relative row
positions are observable).
