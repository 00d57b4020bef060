Top sign-off on the new scan order and abstract
===============================================

Whole runs of the top on the lane that passed its own whole run (S8, the same
GDS and RTL), after the scan chains were led through the channel registers
and the lane pins carry their own edge wiring.

S8 (lane, commit f3fc8ce)
-------------------------

SIGNOFF PASS, 29 checks passed, with the same figures as S6 (setup +12.7 ps,
hold +7.5 ps, drop 0.56% on each rail) and the new bench phases (coverage
100% of lines and branches, mutants 30 of 30 and 20 of 20).

S9 and S10 (revision A, stopped)
--------------------------------

S9 was stopped once equivalence and the RTL check had failed on the 24
rewired lane scan inputs (``2026-12-25-scan-through-channels.rst``). S10,
with the lanes' scan inputs held, was stopped after its drop check::

  FAIL  ir           fail drop/VDD: 2.0084 % (at most 2), 14.1 mV at u_lane6 (137.363, 468.113)

For the first time sign-off drew each lane's own power (59.9 mW, from the
lane's run S8) through the top's grid; S2 had counted the lanes at 0 mW. The
M8 straps were then set twice as dense (10.08 um on each net), so that every
lane is fed through twice the via stacks. The same change of layout carried
the top's hold margin of 25 ps (``2026-12-25-flat-timing.rst``).

S11 (revision A, commit 7ece1c9)
--------------------------------

::

  PASS  slack        42 of 42 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed     (0.896% VDD, 0.858% VSS)
  PASS  levels       1 of 1 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  drc          3 of 7 items passed
        fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        fail rule/M6.W.2: 917 of 'Max. vertical width of M6 : 640nm'
        fail rule/V4.S.1-2-3: 161 of 'Min. spacing between V4 : 33nm'
        fail rule/V7.M7.EN.1: 27 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
  SIGNOFF FAIL asrc (not signed off): 28 passed; failed: drc

Worst functional path at the slow corner (``core_clk``, +56.4 ps)::

  u_cm_tracker/sample_integral[168]$_DFF_P_/CLK   0.6047
  u_cm_tracker/sample_integral[168]$_DFF_P_/QN    0.7042 (clock to output)
  ... 11 full adders and AO/OA stages of the tracker's pair sum ...
  u_cm_tracker/pair[114]$_DFF_P_/D                1.2093   data arrival time
                                                  1.2657   data required time
                                                  0.0564   slack (MET)

The scan ports that missed by up to 119.6 ps in S5 are met, and no scan path is
among the worst of any group.

What the deck found
-------------------

The markers were read from the deck's report and the merged GDS.

- ``M6.W.2`` (917). The via stacks from the M5 straps to the 1.6 um M8 straps
  land on M6 pads as tall as the M8 strap, against M6's 0.64 um wrong-way
  width. S2 already had 431 of them; doubling the M8 straps doubled them. Each
  stack needs at most six rows of cuts, or its M6 kept to the minimum width.
- ``V4.S.1-2-3`` (161). They lie along the lanes' north edges, and the one
  read in the GDS is on a lane pin. The top's wire drops onto the pin with a V4 cut 24 nm from the lane's own V4 cut under
  the pin, which the abstract does not show, since it carries no cut layers. S2 had
  none; they came with the pins' larger shapes, which let the top reach a pin
  from M4 right over the lane's cut.
- ``V7.M7.EN.1`` (27). Along lane 0's south edge, where an M8 strap straddles
  the edge and the stacks of the lane's grid and the top's grid meet.
- ``M4.W.3`` (2). In a via of lane 2 on a register file's supply pin
  (``VIA45_1_2_58_58``, a 0.096 um tall M4 pad). The lane's own run does not
  report it, probably because it lies over the register file there.

None of these is a short or an open; the lane-level routing and the top's
routing check are clean. They stay open in ``signoff/pending``.

A trial outside the repository took the first fix: revision A built again
with at most six rows of cuts in every M5 to M8 via stack, and sign-off's deck
run on it alone (``--only drc`` with a scratch configuration)::

  FAIL  drc          3 of 5 items passed
        fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        fail rule/V4.S.1-2-3: 183 of 'Min. spacing between V4 : 33nm'

The M6 and V7 markers are gone and the drop check still passed in an earlier
partial run of the same trial. The change is not in the repository yet,
because no whole run has been made on it.

S12 (revision B, commit 3c04f83)
--------------------------------

::

  PASS  slack        42 of 42 items passed   (setup +77.1 ps, hold +17.1 ps)
  PASS  frozen       2 of 2 items passed     (ports and pin order against revision A)
  PASS  ir           2 of 2 items passed     (0.861% VDD, 1.037% VSS)
  PASS  routing      6 of 6 items passed
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: adc7_rst_n
  FAIL  drc          3 of 6 items passed
        fail rule/M4.W.3: 6 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        fail rule/M6.W.2: 844 of 'Max. vertical width of M6 : 640nm'
        fail rule/V4.S.1-2-3: 180 of 'Min. spacing between V4 : 33nm'
  SIGNOFF FAIL asrc_b (not signed off): 28 passed; failed: drc, electrical

The deck's markers have the causes found in revision A; lane 0's south edge
has no V7 marker in this layout. The port buffer is new: in revision B lane 7
lies near enough to the north edge that the repair adds no buffer on
``adc7_rst_n``, as it does in revision A, so the port meets the lane pin
directly. The flow must buffer every input port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (S11)
     - Revision B (S12)
   * - Setup at SS / hold at FF
     - +56.3 / +17.5 ps
     - +77.1 / +17.1 ps
   * - Drop, VDD / VSS (estimate)
     - 0.90% / 0.86%
     - 0.86% / 1.04%
   * - Power (estimate)
     - 503.9 mW
     - 504.1 mW
   * - Utilization
     - 75.1%
     - 79.8%
   * - Deck markers
     - 1,107
     - 1,030
   * - Open items
     - drc
     - drc, electrical

Not run on these layouts: a release run (``--release``).
