ADC chain order at the top
==========================

The top's sign-off (S2) failed equivalence and the RTL check on the 8 lane
pins ``u_laneN/scan_in[3]``: the ADC chains ran from the south-edge port
through the capture registers into each lane, whereas the RTL ties the lane
pin to the port. Each chain now starts at the lane's ``scan_out[3]`` and ends
through its lane's 192 capture registers at the port, which the RTL leaves to
scan. A top rebuilt at commit 41e15fd gave, with sign-off's checks of that
group (S5)::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    5 of 5 items passed   (after the lanes' reset pins were taken out of the top's reset entry)
  FAIL  slack        fail setup/func/SS: -0.11958 ns, scan_in[28] to u_lane7/scan_in[0]; 3 of 14577 endpoints miss
                     fail output_setup/func/SS: -0.00042 ns, u_lane6/scan_out[2] to scan_out[26]; 1 of 1041 endpoints miss

The scan shift simulation passes all 34 chains (each ADC chain 398
flip-flops: 206 in the lane, 192 capture registers). The scan-input miss of
lane 7 grew from -42.7 ps (S4) to -119.6 ps: eight more long scan nets now run
from the south edge to the lanes, and the wire that was already too slow got
slower. That item stays open in ``signoff/pending``.
