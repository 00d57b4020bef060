Runs
====

One row per layout run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty,
from the placed database with estimated wires unless the stage says
otherwise. Hold is at the fast corner before any clock tree, so it is only a
guide. Top figures rest on the lane's placed timing view, whose register
files have a typical-only view: they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - L1
     - lane
     - placement
     - -163.6 (crossing), core -70
     - -3,685
     - +1.4
     - 22 gcell edges
     - not routed
     - about 35,000 cells, 53%
     - ``2026-12-25-lane-placement.rst``
   * - L2
     - lane
     - placement
     - -162 (crossing), core -12
     - -1,119
     - +2.3
     - 104% worst gcell
     - not routed
     - 54.4%
     - ``2026-12-25-lane-placement.rst``
   * - L6
     - lane
     - placement
     - +12.2
     - 0
     - -3.8
     - 12 edges, 101% worst
     - not routed
     - 37,055 cells, 51.7%, SLVT 3.8%
     - ``2026-12-25-lane-placement.rst``
   * - T1
     - top A
     - placement
     - -4,098
     - -6.6e6
     - not read
     - 71.5% of the die over 100%
     - not routed
     - 144,763 instances
     - ``2026-12-25-top-placement.rst``
   * - T4
     - top A
     - placement
     - -369
     - -5,531
     - not read
     - 0.3% over 100%
     - not routed
     - 38,000 instances
     - ``2026-12-25-top-placement.rst``
   * - T6
     - top A
     - placement
     - core -54.5, axi -4.1
     - -177
     - -6.8
     - 0.4% over 100%
     - not routed
     - 41,272 instances, SLVT 11.6%
     - ``2026-12-25-top-placement.rst``
   * - B1
     - top B
     - placement
     - core -28.4
     - not read
     - -6.8
     - 0.3% over 100%
     - not routed
     - 39,927 instances
     - ``2026-12-25-top-placement.rst``
   * - R1
     - lane
     - GDS
     - +6.4
     - 0
     - +1.7
     - 0
     - 0
     - 6,768 um2 of cells, 54%
     - ``2026-12-25-routing.rst``
   * - R2
     - top A
     - GDS
     - -49.3 (scan paths)
     - -184
     - +8.4
     - 0
     - 0
     - 106,928 um2, 75%
     - ``2026-12-25-routing.rst``
   * - R3
     - top B
     - GDS
     - -54.5 (scan paths)
     - -357
     - +7.7
     - 0
     - 0
     - 106,838 um2, 80%
     - ``2026-12-25-routing.rst``
   * - S1
     - lane
     - sign-off
     - +11.9
     - 0
     - +3.8
     - 0
     - 0
     - 53.9%
     - ``2026-12-25-lane-signoff-1.rst``
   * - S2
     - top A
     - sign-off
     - -46.6 (scan paths)
     - -160
     - +8.4
     - 0
     - 0
     - 75%
     - ``2026-12-25-top-signoff-1.rst``
   * - S3
     - lane
     - sign-off, power and drop
     - not read
     - not read
     - not read
     - 0
     - 0
     - drop 0.56% per rail
     - ``2026-12-25-scan-budgets-and-drop.rst``
   * - S4
     - lane and top A
     - sign-off, timing group
     - lane +12.7; top -42.7 (lane 7 scan inputs)
     - top -77.3
     - lane +7.5; top +8.4
     - 0
     - 0
     - unchanged
     - ``2026-12-25-scan-budgets-and-drop.rst``
   * - S5
     - top A
     - sign-off, logic and timing groups
     - -119.6 (lane 7 scan inputs)
     - -225
     - +7.8
     - 0
     - 0
     - unchanged
     - ``2026-12-25-adc-chain-order.rst``
   * - S6
     - lane
     - sign-off, whole: SIGNOFF PASS
     - +12.7
     - 0
     - +7.5
     - 0
     - 0
     - 53.9%
     - ``2026-12-25-lane-signoff-pass.rst``
   * - S7
     - lane and top A
     - sign-off, function group (bench, coverage, mutants)
     - not read
     - not read
     - not read
     - not read
     - not read
     - unchanged
     - ``2026-12-25-tests.rst``
   * - S8
     - lane
     - sign-off, whole: SIGNOFF PASS
     - +12.7
     - 0
     - +7.5
     - 0
     - 0
     - 53.7%
     - ``2026-12-25-top-signoff-2.rst``
   * - R4
     - top A
     - GDS, scan chains through the channels
     - +89.8
     - 0
     - +7.5
     - 0
     - 0
     - 75%
     - ``2026-12-25-scan-through-channels.rst``
   * - R5
     - top B
     - GDS, scan chains through the channels
     - +62.0
     - 0
     - +9.2
     - 0
     - 0
     - 80%
     - ``2026-12-25-scan-through-channels.rst``
   * - S9
     - top A
     - sign-off, whole, stopped at the equivalence failure
     - passed
     - not read
     - passed
     - not read
     - not read
     - 75%
     - ``2026-12-25-top-signoff-2.rst``
   * - S10
     - top A
     - sign-off, whole, stopped after the drop failure (2.01%)
     - passed
     - not read
     - passed
     - not read
     - not read
     - 75%
     - ``2026-12-25-top-signoff-2.rst``
   * - R6
     - top A
     - GDS, hold margin 25 ps, M8 straps at 10.08 um
     - +49.3 (flow); flat +11.2
     - 0
     - +17.0 (flow); flat +7.8
     - 0
     - 0
     - 75%
     - ``2026-12-25-flat-timing.rst``
   * - R7
     - top B
     - GDS, as R6
     - +85.3 (flow); flat +11.2
     - 0
     - +17.1 (flow); flat +2.4
     - 0
     - 0
     - 80%
     - ``2026-12-25-flat-timing.rst``
   * - S11
     - top A
     - sign-off, whole: every check but the deck
     - +56.3
     - 0
     - +17.5
     - 0
     - 1,107 deck markers
     - 75.1%, drop 0.90%
     - ``2026-12-25-top-signoff-2.rst``
   * - S12
     - top B
     - sign-off, whole: every check but the deck and one port buffer
     - +77.1
     - 0
     - +17.1
     - 0
     - 1,030 deck markers
     - 79.8%, drop 1.04%
     - ``2026-12-25-top-signoff-2.rst``
   * - R8
     - top A
     - GDS: six-row via stacks, lane cuts in the abstract, port buffers,
       setup margin 20 ps and hold margin 30 ps
     - +93.0 (sign-off slack); flat +14.9
     - 0
     - +14.9 (sign-off slack); flat +1.8
     - 0
     - 0 (router)
     - 75.2%
     - ``2026-12-25-deck-fixes.rst``
   * - R9
     - top B
     - GDS, as R8
     - +63.8 (sign-off slack); flat +14.9
     - 0
     - +17.1 (sign-off slack); flat +7.1
     - 0
     - 0 (router)
     - 80.0%
     - ``2026-12-25-deck-fixes.rst``
   * - S13, S14
     - lane
     - sign-off, whole (S14 with ``--record``): SIGNOFF PASS, without the
       straps over the register files' bar ends
     - +11.1
     - 0
     - +8.3
     - 0
     - 0 deck markers
     - 53.8%, drop 0.53%
     - ``2026-12-25-deck-fixes.rst``
   * - S15
     - top A
     - sign-off, whole, ``--record``: SIGNOFF PASS
     - +93.0
     - 0
     - +14.9
     - 0
     - 0 deck markers
     - 75.2%, drop 1.04%
     - ``2026-12-25-deck-fixes.rst``
   * - S16
     - top B
     - sign-off, whole, ``--record``: SIGNOFF PASS
     - +63.8
     - 0
     - +17.1
     - 0
     - 0 deck markers
     - 80.0%, drop 1.08%
     - ``2026-12-25-deck-fixes.rst``
   * - S17
     - lane
     - release 1.0: clean checkout of c08e8ed, empty ``build/``, sign-off
       whole with ``--release``: SIGNOFF PASS
     - +11.1
     - 0
     - +8.3
     - 0
     - 0 deck markers
     - 53.8%, drop 0.53%
     - ``2026-12-26-release.rst``
   * - S18
     - top A
     - release 1.0, as S17: SIGNOFF PASS
     - +93.0
     - 0
     - +14.9
     - 0
     - 0 deck markers
     - 75.2%, drop 1.04%
     - ``2026-12-26-release.rst``
   * - S19
     - top B
     - release 1.0, as S17: SIGNOFF PASS
     - +63.8
     - 0
     - +17.1
     - 0
     - 0 deck markers
     - 80.0%, drop 1.08%
     - ``2026-12-26-release.rst``
   * - S20
     - lane
     - release 1.1 layouts (spare cells), commit f5c123c, sign-off whole with
       ``--record``: SIGNOFF PASS
     - +6.0
     - 0
     - +8.4
     - 0
     - 0 deck markers; 5 more draws clean
     - 54.9%, drop 0.62%
     - ``2026-12-26-release-1.1.rst``
   * - S21
     - top A
     - release 1.1, as S20: SIGNOFF PASS
     - +60.5
     - 0
     - +23.0
     - 0
     - 0 deck markers; 2 more draws clean
     - 75.4%, drop 1.06%
     - ``2026-12-26-release-1.1.rst``
   * - S22
     - top B
     - release 1.1, as S20: SIGNOFF PASS
     - +39.0
     - 0
     - +25.4
     - 0
     - 0 deck markers; 2 more draws clean
     - 80.3%, drop 1.06%
     - ``2026-12-26-release-1.1.rst``
   * - S23
     - lane
     - release 1.1: clean checkout of 8300bef, empty ``build/``, sign-off
       whole with ``--release``: SIGNOFF PASS
     - +6.0
     - 0
     - +8.4
     - 0
     - 0 deck markers
     - 54.9%, drop 0.62%
     - ``2026-12-26-release-1.1.rst``
   * - S24
     - top A
     - release 1.1, as S23: SIGNOFF PASS
     - +60.5
     - 0
     - +23.0
     - 0
     - 0 deck markers
     - 75.4%, drop 1.06%
     - ``2026-12-26-release-1.1.rst``
   * - S25
     - top B
     - release 1.1, as S23: SIGNOFF PASS
     - +39.0
     - 0
     - +25.4
     - 0
     - 0 deck markers
     - 80.3%, drop 1.06%
     - ``2026-12-26-release-1.1.rst``
   * - S26
     - lane
     - release 1.2, the lane unchanged since release 1.1 (GDS ``f311d562``),
       sign-off whole with ``--record``: SIGNOFF PASS, every figure as S20
     - +6.0
     - 0
     - +8.4
     - 0
     - 0 deck markers
     - 54.9%, drop 0.62%
     - ``2026-12-27-release-1.2-eco.rst``
   * - S27
     - top A
     - release 1.2, the metal-only change on release 1.1's top (GDS
       ``81ecfd74``), commit 6111f92, sign-off whole with ``--record``:
       SIGNOFF PASS
     - +43.4
     - 0
     - +23.0
     - 0
     - 0 deck markers
     - 75.4%, drop 1.06%
     - ``2026-12-27-release-1.2-eco.rst``
   * - S28
     - top B
     - release 1.2, the metal-only change on release 1.1's top of revision B
       (GDS ``7d3f4515``), commit 6111f92, sign-off whole with
       ``--record``: SIGNOFF PASS
     - +18.5
     - 0
     - +24.2
     - 0
     - 0 deck markers
     - 80.3%, drop 1.06%
     - ``2026-12-27-release-1.2-eco.rst``
   * - B2
     - top B
     - routed, release 1.2's netlist with the stock trees (not kept)
     - +75.8 (flow)
     - 0
     - +15.3 (flow)
     - 5 tracks on 5 gcell edges
     - 0 router violations; adc1_clk 42.3 ps later than A at SS
     - 80%
     - ``2026-12-27-revision-b-adc-trees.rst``
   * - B3
     - top B
     - routed, release 1.2's netlist with revision A's ADC trees (GDS
       ``a1518757``)
     - +65.6 (flow)
     - 0
     - +14.4 (flow)
     - 4 tracks on 4 gcell edges
     - 0 router violations; ADC clocks within 3.0 ps of A
     - 80%
     - ``2026-12-27-revision-b-adc-trees.rst``
   * - S29
     - top B
     - release 1.2's layout of run B3 (GDS ``a1518757``), commit 92fe5c7,
       sign-off whole with ``--record``: SIGNOFF FAIL, only ``levels``, since
       no run of the lane's own had judged the lane's GDS in this build
     - +62.5
     - 0
     - +14.8
     - 0
     - 0 deck markers
     - 80.2%, drop 0.91% without the lanes' power
     - ``2026-12-27-revision-b-adc-trees.rst``
   * - S30
     - lane
     - sign-off whole of the lane (GDS ``f311d562``, unchanged), without
       ``--record``: SIGNOFF PASS, every figure equal to S26's record
     - +6.0
     - 0
     - +8.4
     - 0
     - 0 deck markers
     - 54.9%, drop 0.62%
     - ``2026-12-27-revision-b-adc-trees.rst``
   * - S31
     - top B
     - as S29, after S30: SIGNOFF PASS
     - +62.5
     - 0
     - +14.8
     - 0
     - 0 deck markers
     - 80.2%, drop 1.06%
     - ``2026-12-27-revision-b-adc-trees.rst``
