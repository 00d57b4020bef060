Release 1.2: the lock_lost change in metal
==========================================

Release 1.2 adds the sticky ``lock_lost`` bit of ``LANE_STATUS[3]``
(``doc/interface.rst``, Lock loss) as a metal-only change on the routed tops
of release 1.1, at both revisions, with the spare cells that release 1.1
placed. The lane does not change. The figures below are from the layouts of
commit 4fb1440 and the flow's own timing, unless a sign-off run is named.

Base
----

``make top-gds top-b-gds`` rebuilt release 1.1's tops from the frozen files,
once in a copy of commit 8300bef and once in the working tree. Both builds
gave the GDS hashes of release 1.1 (lane ``f311d562``, top A ``63bee6b8``,
top B ``b2b11699``), and ``make top-eco-base`` checks the full hash before
every change.

Mapping
-------

``eco/lock_lost.v`` writes the change as 90 gates and 8 flip-flops of the
spare kinds. ``eco/map_spares.py`` finds the signals that the change reads in
the base: registers by name (the status copies, their inputs and clocks, and
the response register of bit 3), and the decodes by their logic function,
evaluated bit-parallel on the synthesized register bank and then looked up
through the pin of the cell that drives them (the lane write strobes, the
lane-space and ``LANE_STATUS`` offset decodes and the bank's synchronized
reset); of several nets with the function, it takes the one driven nearest to
the bank's status registers. It then wires the change into a copy of the
routed netlist and evaluates it against the new RTL's next values of
``lock_lost[0..7]`` and ``response_data[3]`` over 8,192 vectors, most of them
addressing ``LANE_STATUS`` (602 set the new read term). That check fails as
it should on a copy of the change with one select of the read mux swapped
(119 vectors differ).

The first mappings missed timing or the electrical limits, each for a plain
cause. Setup is the flow's, at revision A, through the change's cells; slew
is sign-off's electrical check (``--only electrical``), whose limit is the
cells' 0.32 ns at SS.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Result
     - Cause, and what the next mapping did
   * - Each gate at the nearest spare of its kind to the pins that it joins
     - setup -286 ps
     - The clear decode's NOR2 drove eight gates up to 100 um away (813 ps
       of slew), and the read mux loaded the bank's own index decodes. Each
       signal of the bank now gets one buffer, and long fan-outs get
       buffers.
   * - Each lane in one group
     - setup -238 ps
     - The read mux ran through five groups up to 200 um apart behind the
       late address bits. The mux, its selects and the clear decode now take
       the fewest groups nearest to the bank, with spares of other kinds
       standing in where a tied input makes them the same gate.
   * - Each new flip-flop on the nearest leaf
     - setup -39 ps
     - A lane 118 um away captured on a leaf 80 ps earlier than its status
       copy's. The lanes now go in order of the base's slack at their status
       copy, and a flip-flop joins the nearest leaf whose clock arrives no
       earlier than at its copy (within 5 ps), one to a leaf.
   * - Eight lane groups, up to 138 um from the bank
     - setup +75 ps; in the whole sign-off run that followed, slew over the
       limit on 35 pins (up to 0.88 ns) and clock slew of 75 ps at TT on two
       flip-flops (limit 60 ps)
     - The bank's own nets and the change's fan-out nets ran 100 um and more
       on x1 and x2 cells. The two lanes of a pair are now written in
       different cells, so that both fit one group, and the four pairs take
       the groups nearest to the bank; the flops' outputs are buffered.
   * - Pairs near the bank, shared buffers far
     - 16 to 21 pins over, up to 0.60 ns
     - The spare groups hold only two buffers each. The taps are now
       inverters, of which each group holds three, with one reset and one
       clear inverter per pair, and the bank's reset taps sit beside its
       driver.
   * - Final
     - no pin over at A; at B one pin at 0.43 ns and then one at 0.35 ns
     - At B a NOR2 that stood in for a pair's reset inverter, and one for the
       read path's, drove long nets. At B these take real inverters
       (``ECO_MAP_B`` in ``eco/eco.mk``), and B passes too.

The change takes 98 spares in 8 groups at each revision. The pairs of lanes
sit in the four groups nearest to the bank's status registers: at A
``spare_27`` (14 um), ``spare_13`` (42 um), ``spare_39`` (76 um) and
``spare_28`` (82 um); at B ``spare_25``, ``spare_46``, ``spare_13`` and
``spare_29`` (12 to 58 um). The shared cells take the next four groups, up to
97 um away at A and 83 um at B, among them the groups of ``channel0`` across
lane 0. This is finding L2 of ``doc/design_review.rst``: a change of this
size needs about six groups within 30 um of the register bank, and the spare
plan gives two, so the change only fits with every net kept under the slew
limit by hand-picked structure.

.. list-table::
   :header-rows: 1

   * - Spares taken
     - Top A
     - Top B
   * - By kind
     - 24 INVx2, 15 NOR2, 12 NAND2, 8 DFFHQN, 8 BUFx2, 8 OAI22, 6 AOI21,
       6 AOI22, 6 XNOR2, 5 OAI21
     - the same, but 14 NOR2 and 7 XNOR2
   * - By region (south, open, channel0)
     - 37, 31, 30
     - 54, 15, 29
   * - Left in south, open, channel0
     - 35, 311, 42
     - 36, 327, 61
   * - Furthest register from a free spare flip-flop
     - 50.4 um (placed for 56 um), unchanged
     - 50.4 um, unchanged

Route
-----

``eco/eco_route.tcl`` lifts the taken spares' keep-from-repair flag, moves
281 pins onto their signals, destroys the wires of the 149 touched nets and
routes them again with the global and detailed routers in incremental mode.
The detailed router ended with 0 violations at both revisions, in 4 seconds.
The script fails if any cell was added, removed, moved, resized or turned.
The flow's final report and GDS stages then run on the result as the flow
variant ``eco``.

Masks
-----

``make top-eco-masks`` and ``top-b-eco-masks`` (``scripts/gds_diff.py``)
compare the changed GDS with the base. Every placed cell instance and every
cell's own layout is the same, and only metal and via layers changed, so a
respin of this change needs the masks of M2 to M7 and V1 to V6. M1 and every
base layer are unchanged. The script fails on a copy with one cell moved by
54 nm.

.. list-table::
   :header-rows: 1

   * - Layer
     - A added
     - A removed
     - B added
     - B removed
   * - V1
     - 350
     - 256
     - 324
     - 239
   * - V2
     - 543
     - 294
     - 517
     - 247
   * - V3
     - 444
     - 45
     - 326
     - 46
   * - V4
     - 475
     - 14
     - 316
     - 20
   * - V5
     - 260
     - 7
     - 163
     - 2
   * - V6
     - 204
     - 2
     - 106
     - 0
   * - M2
     - 593
     - 475
     - 559
     - 443
   * - M3
     - 607
     - 275
     - 534
     - 230
   * - M4
     - 562
     - 40
     - 390
     - 47
   * - M5
     - 672
     - 19
     - 424
     - 15
   * - M6
     - 245
     - 5
     - 142
     - 1
   * - M7
     - 102
     - 1
     - 53
     - 0

Vias are counted as the via cells that the GDS writer places; the M1 to M2
vias of a pin are V1.

Timing of the change
--------------------

``make top-eco-timing`` and ``top-b-eco-timing`` read the final database and
its extraction at both corners and give the worst slack through every output
of the change's cells and at each new flip-flop's input (106 pins), and the
leaves that the new flip-flops joined, before and after.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Top A
     - Top B
   * - Worst setup through the change, SS
     - +22.2 ps (read mux select inverter)
     - +18.5 ps (``spare_25_flop0/D``, a lane's flip-flop)
   * - Worst hold through the change, FF
     - +26.3 ps
     - +26.1 ps
   * - Leaves joined
     - 8, one new flip-flop each
     - 8, one new flip-flop each
   * - Most grown leaf: load, and worst sink slew at SS
     - ``clknet_leaf_22_axi_clk``: 14.4 to 25.0 fF, 34.0 to 60.7 ps
     - ``clknet_leaf_65_axi_clk``: 9.8 to 12.7 fF, 34.4 to 43.1 ps

Flat timing and clock figures
-----------------------------

``make flat-timing-eco`` and ``flat-timing-b-eco`` time each changed top with
the eight routed lanes in place, in both modes at both corners.

.. list-table::
   :header-rows: 1

   * - Run (worst setup / hold, ps)
     - A, release 1.1
     - A, release 1.2
     - B, release 1.1
     - B, release 1.2
   * - func, SS
     - 9.2 / 20.2
     - 9.2 / 19.2
     - 9.2 / 28.1
     - 9.2 / 28.1
   * - func, FF
     - 281.7 / 8.3
     - 282.1 / 8.3
     - 284.9 / 8.3
     - 284.8 / 8.3
   * - shift, SS
     - 238.7 / 20.2
     - 238.7 / 19.2
     - 129.0 / 28.1
     - 129.0 / 28.1
   * - shift, FF
     - 448.3 / 8.3
     - 448.3 / 8.3
     - 396.0 / 8.3
     - 396.0 / 8.3

The release 1.1 columns are the release run's (S24, S25). ``make
clock-figures-eco`` gives ``axi_clk`` at A, at SS, 1,745 registers (eight
more than the base's 1,737), insertion 524.5 / 538.8 / 558.4 ps (min / mean /
max) against the base's 524.5 / 537.8 / 544.1 ps, and skew 33.9 ps against
19.6 ps: the new flip-flops sit at the ends of long clock wires from their
leaves, so they are clocked up to 14 ps later than any register of the base.
At FF the skew is 12.4 ps against 12.6 ps. No other figure of the clocks
moves by more than 1.1 ps.

Sign-off
--------

S26 is the lane's whole sign-off with ``--record``, unchanged since release
1.1: SIGNOFF PASS with every figure of S20. S27 is the whole sign-off of the
changed top of revision A (``signoff/asrc_eco.toml``, commit 6111f92, GDS
``81ecfd74``) with ``--record``::

  PASS  electrical   13 of 13 items passed, 104 s
  PASS  slack        42 of 42 items passed, 106 s
  PASS  frozen       3 of 3 items passed, 126 s
  PASS  equiv        6 of 6 items passed, 430 s
  PASS  clocks       64 of 64 items passed, 620 s
  PASS  mutants      2 of 2 items passed, 3716 s
          note: survivor 0 (all): .../asrc_lane_read.sv:199: bit 1 of a constant inverted in 'state_next == STATE_PRIME', ...
  PASS  drc          3 of 3 items passed, 4404 s
          note: the deck ran on 293 of the die's 1464 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 4509 s
  figures: ... power_mw=520.69 period_ns=0.74074 setup_slack_ns=0.043426 hold_slack_ns=0.023034 timed_endpoints=31296 ...
  SIGNOFF PASS asrc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` compares the changed layout with release 1.1's final DEF and
finds the base layers, the pins and the outline unchanged. Against release
1.1 (S24), setup falls from +60.5 to +43.4 ps, on a path that the change
loads; hold stays +23.0 ps, the drop 1.06% of VDD and 1.05% of VSS, and power
goes from 520.66 to 520.69 mW (estimates, resting on the register files'
typical-only view). Sign-off times 31,296 endpoints against 31,280, with the
eight new flip-flops. The mutation check's survivor is M1
of ``doc/design_review.rst``, and its draw put no mutant on the new lines, as
the three further draws of ``runs/2026-12-27-lock-lost-tests.rst`` did not.

S28 is the whole sign-off of the changed top of revision B
(``signoff/asrc_b_eco.toml``, GDS ``7d3f4515``) with ``--record``: SIGNOFF
PASS, 30 checks, with setup +18.5 ps (release 1.1, S25: +39.0 ps), hold
+24.2 ps (+25.4 ps), the drop 1.06% of VDD and 1.05% of VSS and power
520.37 mW (estimates). Its frozen table holds the base layers, pins and
outline of revision B's release 1.1 layout; revision B's pins against
revision A's are held by ``make compare-pins-eco`` on the changed layouts,
which passes.

The earlier whole run on the first changed layout failed on slew and clock
slew (see Mapping above) and was stopped; its layout is not kept.

Deck windows
------------

The changed shapes of A lie in 141 of the die's 1,464 windows of 10 um
(``scripts/deck_windows.py --changed``), and those of B in 164 of 1,392.
The decks of S27 and S28 checked 39 and 50 of them and found no marker. The
other 102 and 114 were not checked: the further draws asked for, two at each
revision, were not run (two at B were started and stopped to give the record
runs the machine).

What was not run
----------------

- The release run from a clean checkout.
- Further deck draws on the changed layouts of either revision.
- A mutation draw that reaches the new lines; nine hand mutants of the bank's
  new logic stand in for it.
