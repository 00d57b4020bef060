Top sign-off, first whole run
=============================

The first routed top (revision A, lanes by their views from the routed lane)
went through a whole sign-off run on six cores. Most checks passed, among
them placement, grid, parasitics, electrical, corners, clocks (64 of 64),
constrained, exceptions, sdc, lvs, macros, bench, coverage, gatesim, power and
the static drop::

  PASS  ir           2 of 2 items passed
        VDD 1.17 % (8.22 mV), VSS 0.73 % (5.14 mV), fed over the M9 supply pins

Failed:

::

  FAIL  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
  FAIL  crossings    fail reset/core_rst_n: adc0_rst_n reaches u_lane0.adc_rst_n, which is no flip-flop, ... and 13 more
  FAIL  equiv        fail macros: 8 of 2280 macro inputs differ from the synthesised netlist: u_lane7/scan_in[3], ...
  FAIL  rtl          fail macros: the same 8 pins; 29 tracker registers undecided, with differences elsewhere
  FAIL  slack        fail setup/func/SS: -0.046555 ns, scan_in[29] to u_lane7/scan_in[1]; 6 of 14577 endpoints miss
                     fail output_setup/func/SS: -0.01561 ns, u_lane6/scan_out[1] to scan_out[25]; 2 of 1041 endpoints miss
  FAIL  routing      fail rules/Lef58EolKeepOut/M4: 2672, e.g. _0002_ and inst:u_lane0 at 229.092 51.552 um
                     fail rules/Lef58EolKeepOut/M5: 1740, e.g. _0122_ and inst:u_lane0 at 171.264 105.745 um

Causes and what followed:

- Constant outputs. The slave answers only OKAY or SLVERR, so bit 0 of both
  responses is zero by the specification. They are now allowed, with that
  reason.
- Crossings. The raw resets enter the lanes, which are hard blocks at the
  top and synchronize them inside. The lanes' reset pins are now listed as
  such, with the lane's own run checking its reset scheme.
- Equivalence. Each ADC chain runs from its south-edge port through the lane's
  capture registers into the lane's ``scan_in[3]``, which the RTL ties to the
  port, so with scan held off those 8 lane pins differ. The chain must start
  in the lane and end through the capture registers at the port. Done
  afterwards (``2026-12-25-adc-chain-order.rst``).
- Slack. Scan paths to and from lanes 5 to 7 (``2026-12-25-scan-budgets-and-drop.rst``):
  the outputs now pass, lane 7's inputs remain. Open.
- Routing. The flow's router reported no violation, but sign-off's checker
  finds an end-of-line keep-out violation at nearly every top wire that ends
  on a lane pin, on M4 at the east edge and on M5 at the north edge, against
  the lane instance. The lane's abstract keeps the lane's drawn metal near
  its edge as obstruction, including the lane's own wire of each pin's net
  where it leaves the pin (128 obstruction rectangles even coincide exactly
  with pin rectangles), so a top wire's line end at a pin sits inside the
  keep-out of an obstruction that is really the same net. The abstract should
  leave the pins' own nets out of the obstruction near the edge, or carry them
  as pin geometry. This reading comes from the abstract alone and has not been
  tried yet. Open.

The run was made on copies of the outputs of the time, so the later lane
(dense straps, new scan budgets) is not in it.
