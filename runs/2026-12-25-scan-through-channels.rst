Scan chains through the channel registers
=========================================

Until run S5 chains 4N to 4N + 2 ran straight from the south-edge ports into
lane N's scan inputs and back out to the ports, as the RTL wires them. The
top's functional mode times those pins at the core clock, and the wire to the
upper lanes took 380 to 550 um. Sign-off's timing group (S5) gave::

  FAIL  slack        fail setup/func/SS: -0.11958 ns, scan_in[28] to u_lane7/scan_in[0]; 3 of 14577 endpoints miss
                     fail output_setup/func/SS: -0.00042 ns, u_lane6/scan_out[2] to scan_out[26]; 1 of 1041 endpoints miss

Earlier attempts split the port budgets between the levels (S4) and let the
repair widen the late nets on M7. Neither shortens the wire, and the last
reorder of the ADC chains (S5) made it worse.

Fix
---

The structure changed instead of the budget. The stitching hook
(``flow/common/scan_stitch.tcl``) now lays each lane core chain along a path.
From its port the chain takes the nearest free core register in every
channel that it crosses, at the port's x. It then runs along the lane's own
channel toward the lane's scan input, with one register every 40 um. The
return leg from the lane's scan output does the same in reverse. Each lane
chain also takes the nearest free registers beside those, within 40 um and in
the same channel, so that all core chains are about as long. The top's core
and AXI chains take the rest. Each walks north through the half of the die
nearer its input and south through the other, and then the lowest band
toward its output port. The RTL, the port budgets and the lane are unchanged.

The south band holds only AXI registers (the register bank), so the first
hop of a core chain spans the band and lane 0, about 107 um. That is the
longest hop of every lane chain but the return legs of lanes 0 to 3, which
end up to 145 um from their port, because channel 0's registers near the
ports are taken by the legs that cross it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S5 layout)
     - After (commit 2b9e890)
   * - Longest scan hop, lane chains
     - 550 um (port to lane 7)
     - 108 to 145 um
   * - Chain lengths, core
     - lanes 2,118, top 2,884
     - lanes 2,120 to 2,149, top 2,226
   * - Chain lengths, AXI and ADC
     - 1,733 and 398
     - 1,733 and 398
   * - Flow's final report, setup at SS, revision A
     - -92.7 ps
     - +89.8 ps
   * - Flow's final report, setup at SS, revision B
     - down to -45 ps on scan outputs
     - +62.0 ps
   * - Flow's final report, hold at FF, A / B
     - +7.9 ps / not read
     - +7.5 ps / +9.2 ps
   * - Sign-off timing, top A, func SS
     - -119.6 ps (S5)
     - slack 42 of 42 items passed (S9 to S11)

The scan shift simulation passes all 34 chains of both revisions, and the
top's equivalence check passes with the lanes' scan inputs tied back to
their ports. Sign-off's own equivalence check compared the 24 lane scan
inputs with the RTL, which ties them to the ports, and failed on them (run
S9, which was stopped there). With ``scan_en`` low the lane ignores these
pins, which the lane's own equivalence check proves, so the top's
configuration now holds them at 0 in both designs.

Hop lengths were measured from the stitched placement with a scratch script
that is not part of the project. No lockup latch was needed, since every
chain stays in one clock domain.
