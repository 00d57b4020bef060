Deck fixes, port buffers and the third whole runs
=================================================

The four rules of the deck that S11 and S12 broke, and revision B's missing
port buffer, each fixed at its cause in the flow; then the lane and both
revisions of the top built again and run whole.

Fixes
-----

- ``M6.W.2`` and ``V7.M7.EN.1``: every M5 to M8 via stack of the top, in its
  own grid and in the lanes' macro grid, has at most six rows of cuts
  (``add_pdn_connect ... -max_rows 6``, ``flow/asrc/pdn.tcl``). Filled across
  the whole crossing with a 1.6 um M8 strap, a stack's M6 and M7 pads were as
  tall as the strap.
- ``M4.W.3``: all 18 markers' kind of via (``VIA45_1_2_58_58``) sat at one
  place in the lane, at x = 23.593 um, where a dense macro-row strap covered
  only the last 122 nm of a register file's supply bars. The via took the
  bar's full 96 nm height for its M4 pad, an even multiple of M4's width,
  and stood alone in the GDS, where the register file has no layout. The
  lane's grid now leaves out each such strap (three: at 15.624, 23.688 and
  30.744 um; ``flow/asrc_lane/pdn.tcl``). The lane's own runs never showed
  the marker because its deck runs on 36 of its 138 windows.
- ``V4.S.1-2-3``: the lane's abstract now holds, as obstruction on V1 to V4,
  every cut of the lane within 2 um of its edge (``flow/common/abstract_cuts.py``:
  120,734 V1, 12,672 V2, 6,278 V3 and 4,584 V4 cuts). A first version wrote
  cuts closer than a cut and its spacing on both sides as one shape; the
  router then reported 27 and 34 cut shorts at revision A, where top wires
  passed over the gaps between the lane's cuts. Written one shape a cut, the
  router reports no violation at either revision.
- ``port_buffers``: ``buffer_ports -buffer_cell BUFx2_ASAP7_75t_L`` after scan
  stitching (``flow/asrc/global_place_done.tcl``) gives all 1,647 data inputs
  and 1,041 outputs a buffer of their own. Left to choose, it took SLVT
  ``BUFx3`` cells.

Timing margins
--------------

With the ports buffered (layouts at commit 547b4a5), sign-off's slack alone
(``--only electrical,slack``) passed at both revisions (A +80.3 / +13.5 ps,
B +10.4 / +16.9 ps), and flat timing (``make flat-timing``, ``flat-timing-b``)
passed too, but thinly: revision B's two-cycle path
``u_cm_tracker/sample_integral[113]`` to ``pair[84]`` at +1.5 ps at SS (the
flow's report: +1.2 ps), and at A a shift path from ``u_channel5/cfg_ki[2]``
into lane 5's gated ``u_window.next_row[21]`` at +0.75 ps hold at FF. The top
now repairs setup to 20 ps (``SETUP_SLACK_MARGIN``) and hold to 30 ps
(``HOLD_SLACK_MARGIN``, 25 before), commit d3f46b1.

On those layouts (R8, R9):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Router violations
     - 0
     - 0
   * - Sign-off slack, setup at SS / hold at FF (``--only electrical,slack``)
     - +93.0 / +14.9 ps
     - +63.8 / +17.1 ps
   * - Flat timing, func SS setup / func FF hold / shift FF hold
     - +14.9 / +1.8 / +10.8 ps
     - +14.9 / +7.1 / +10.8 ps
   * - port_buffers
     - pass
     - pass

Flat timing's worst hold at A is now a top-internal shift path,
``u_register_bank/g_lane[7].ratio_nom[19]`` to ``g_lane[2].ratio_nom[15]``
(SI), both behind clock gates, at +1.8 ps; sign-off's own hold at FF for the
same layout reads +14.9 ps. It passes, with little to spare.

Reproducibility
---------------

The lane built again from an empty folder with 7 threads gave a final DEF
byte for byte equal to the one built with 8, and a clean checkout of commit
225059d built the same lane abstract and the same revision A DEF as the
working build.

Whole runs
----------

S13 (lane, the layout of commit 2925973, without ``--record``) and S14 (the
same, ``--record``) both gave SIGNOFF PASS with equal figures:

::

  PASS  slack        (setup +11.1 ps at SS, hold +8.3 ps)
  PASS  ir           (0.528% VDD, 0.522% VSS)
  PASS  drc          (0 markers; 25,206 stock markers not judged)
  SIGNOFF PASS asrc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power 60.6 mW (59.9 in S8), utilization 53.8%, cell area 6,016 um2.

S15 (revision A, commit 225059d, ``--record``)::

  PASS  slack        42 of 42 items passed   (setup +93.0 ps, hold +14.9 ps)
  PASS  electrical   13 of 13 items passed   (port_buffers among them)
  PASS  ir           2 of 2 items passed     (1.044% VDD, 1.027% VSS)
  PASS  mutants      2 of 2 items passed     (29 of 30, 20 of 20)
  PASS  drc          3 of 3 items passed     (293 of 1,464 windows; 220,754 stock markers not judged)
  PASS  routing      6 of 6 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS asrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

S16 (revision B, commit 225059d, ``--record``)::

  PASS  slack        42 of 42 items passed   (setup +63.8 ps, hold +17.1 ps)
  PASS  electrical   13 of 13 items passed
  PASS  frozen       2 of 2 items passed     (ports and pin order against revision A)
  PASS  ir           2 of 2 items passed     (1.064% VDD, 1.080% VSS)
  PASS  drc          3 of 3 items passed     (279 of 1,392 windows; 214,667 stock markers not judged)
  SIGNOFF PASS asrc_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (S15)
     - Revision B (S16)
   * - Setup at SS / hold
     - +93.0 / +14.9 ps
     - +63.8 / +17.1 ps
   * - Drop, VDD / VSS (estimate)
     - 1.04% / 1.03%
     - 1.06% / 1.08%
   * - Power (estimate)
     - 511.4 mW
     - 510.7 mW
   * - Utilization
     - 75.2%
     - 80.0%
   * - Deck markers
     - 0
     - 0

With fewer cuts in each M5 to M8 stack the drop rose from 0.90% (S11) to
1.04% at revision A, within the top's 2.0%. The whole runs took 7, 52 and 44
minutes with 14 jobs; the routing check was the longest part of each top's
run (51 minutes at A, while the top was being built again elsewhere).

The project's own checks on the same layouts all passed: floorplan,
utilization and SLVT (lane 6.7%, A 10.5%, B 8.8% of placed cells), keep-out,
the routed-result checks, scan shift of all 4 lane chains and all 34 chains
of each revision (longest 2,226), the four-state reset check, flat timing
(worst setup +14.9 ps at both revisions, worst hold +1.8 ps at A and +7.1 ps
at B) and the pin comparison.

The deck runs on a fifth of each top's windows, drawn by sign-off's default
seed; the other windows were not checked in these runs.
