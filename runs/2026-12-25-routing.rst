Clock trees and routing
=======================

The first routed runs of both levels and revision B. Setup is at the slow
corner and hold at the fast corner, from the flow's final report on its own
extraction.

Lane. The tree builder first put the three register files' clock pins
(25 fF each) on one leaf with their neighbours, which left 43 clock pins over
the sign-off slew limit at the typical corner; each register file now has a
leaf of its own. The first lane placement after the tree lost its timing
(-155 ps) because the layout-mode bound on ``scan_en`` and ``test_mode``
counted from the registers' mean clock arrival, so about 200 ps of insertion
delay came out of a bound that should hold wire and buffers alone, and the
repair gave up on the clock; the test controls are now launched at the clock
port. The routed lane has no global-route overflow and no router violation.

Top. The settings paths from the register bank to the far channels, -54.5 ps
at placement, were an artefact of the placement estimate, which uses the
platform's average wire resistance (32.3 ohm/um) where the router puts these
560 um nets on M6 and M7 (about 12 ohm/um): at global route they were
+13.8 ps, and none is among the routed violators, so no register stage was
added. A repair setting that closes the endpoints it can, and wider tracks
for long late nets, took the top from -97.9 ps on 29 endpoints to -49.3 ps on
7. What is left are scan paths from the south edge into lanes 5 to 7 and
back, where the wire takes 380 to 460 ps against the 250 ps that the
partition budgets assumed, and the lanes pad each ``scan_in`` with about
117 ps of hold buffers.

From ``6_final_timing.rpt.setup_violators`` of the top::

  scan_out[25] (output)                1081.46 1130.78  -49.32 (VIOLATED)
  scan_out[28] (output)                1081.46 1128.98  -47.52 (VIOLATED)
  u_lane7/scan_in[1] (asrc_lane)       1131.62 1156.95  -25.33 (VIOLATED)
  u_lane6/scan_in[2] (asrc_lane)       1094.83 1119.22  -24.39 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Level
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
   * - Lane
     - +6.4 / 0
     - +1.7
     - 0
     - 0
   * - Top A
     - -49.3 / -184 (7 endpoints)
     - +8.4
     - 0
     - 0
   * - Top B
     - -54.5 / -357 (10 endpoints)
     - +7.7
     - 0
     - 0

Scan chains: the lane has three core chains of 2,117, 2,118 and 2,118
flip-flops and an ADC chain of 206; the top's core chain has 2,884 and its
AXI chain 1,733, and each ADC chain runs through its lane's 192 capture
registers. Both levels prove equivalent to their RTL with scan held off, and
the scan shift simulation passes all 4 lane chains and all 34 top chains.
