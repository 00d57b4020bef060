Revision B: the ADC trees of revision A, and the routed keep-out and SLVT checks
================================================================================

One ADC array serves either revision of the top, so both must present the
same timing at each lane's capture registers. Release 1.1's revision B did
not: its ``adc3_clk`` reached the capture registers 41.1 ps earlier than
revision A's at SS. Revision B is now laid out again from release 1.2's RTL,
with its eight ADC trees copied from revision A's. In the same run the
routed keep-out check was made to test the whole keep-out, and the SLVT
share is counted on every final layout.

Finding
-------

``make compare-clocks`` compares each ADC clock's mean arrival at the top's
own registers (the capture registers, from ``make clock-figures-eco`` and
``clock-figures-b``) at SS and FF, and fails beyond 5 ps. On the layouts
before this change, revision A of commit 6111f92 (GDS ``81ecfd74``) against
release 1.1's revision B (GDS ``b2b11699``, whose ADC trees release 1.2's
metal-only change left as they were)::

  adc3_clk   SS          183.5      142.4       -41.1
  adc3_clk   FF           94.1       75.0       -19.1
  adc4_clk   SS          187.4      182.6        -4.8
  FAIL adc3_clk at SS arrives -41.1 ps from the reference, beyond 5.0 ps
  FAIL adc3_clk at FF arrives -19.1 ps from the reference, beyond 5.0 ps

Cause
-----

The tree builder balances each ADC clock's capture registers against the
lane's own tree behind its clock pin, and it finds two balanced forms. In one
the lane's pin hangs on the port's net and the capture registers get three
levels (about 141 ps at SS); in the other the pin gets a leaf buffer of its
own and the registers four levels (about 185 ps). Its log shows the two
forms as the latency of the lane pin and of the registers:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``adc1_clk``
     - ``adc3_clk``
   * - Revision A (release 1.1)
     - 15.5 to 157.1 ps
     - 47.7 to 196.3 ps
   * - Revision B, release 1.1
     - 15.7 to 158.3 ps
     - 11.9 to 160.3 ps
   * - Revision B, release 1.2's netlist, run B2
     - 41.9 to 190.4 ps
     - 46.9 to 194.4 ps

Which form a lane gets follows small differences in placement. Nothing held
revision B to revision A's form, and run B2 (release 1.2's netlist, the stock
trees) moved the fault to lane 1, 42.3 ps late::

  adc1_clk   SS          140.2      182.5       +42.3
  adc1_clk   FF           73.5       95.3       +21.8

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - A chain of delay buffers between the port and the tree, chosen so
       that the estimated arrival meets revision A's (tried on release 1.1's
       revision B)
     - ``adc3_clk`` came within 1.3 ps of revision A's estimate with two
       buffers, but a chain can only delay a tree, and run B2 showed a tree
       that comes late. Not kept.
   * - The tree builder limited to the core and AXI clocks (``-clk_nets``),
       and the ADC trees built from revision A's
     - The gated branches of ``core_clk`` were left without a tree (a slew of
       1,071 ps at ``u_cm_tracker``, CTS-0915), and setup fell to -62 ps at
       the tree stage. Not kept.
   * - The tree builder's ADC trees replaced by copies of revision A's after
       the tree stage (run B3)
     - Kept.

Fix
---

``flow/common/clock_template.tcl`` reads revision A's database after its
tree stage and writes each ADC tree as it stands: every net with its
non-default rule, every buffer with its cell, place and orientation, and
every sink pin with the net that drives it. At revision B,
``flow/common/clock_copy.tcl`` then takes out the tree that the tree builder
made for each ADC clock, builds revision A's cells at revision A's places,
and puts every capture register and the lane's clock pin on the net that
drives it in revision A, found by name. A sink of either side that the other
lacks stops the flow. The west column holds the same pins, lanes and capture
registers in both revisions (the capture registers of revision B lie a median
1 um and at most 7 um from revision A's), so the copies see nearly the same
loads. Timing repair and legalization follow as before.

At the tree stage the copies arrive within 1.5 ps of revision A's estimate::

  CLOCK COPY adc3_clk: 15 cells of the built tree removed, 15 cells and 193 sinks of the reference tree
  CLOCK COPY adc3_clk: mean arrival at the top's registers slow 191.3 fast 97.3, reference slow 190.98 fast 97.17
  CLOCK COPY adc6_clk: mean arrival at the top's registers slow 193.1 fast 98.6, reference slow 191.63 fast 97.58

On the routed layouts of run B3 (GDS ``a1518757``) against revision A::

  adc0_clk   SS          140.9      141.0        +0.0
  adc1_clk   SS          140.2      140.7        +0.5
  adc3_clk   SS          183.5      185.2        +1.7
  adc3_clk   FF           94.1       95.0        +0.9
  adc4_clk   SS          187.4      190.4        +3.0
  adc4_clk   FF           96.9       98.3        +1.3
  COMPARE CLOCKS PASS: 8 clocks within 5.0 ps at SS and FF

Revision A, the lane and their GDS did not change (``81ecfd74``,
``f311d562``); the flow's new steps act only where revision B names a
template, and release 1.1's base of revision A still rebuilds to
``63bee6b8``.

Revision B from release 1.2's RTL
---------------------------------

A new tree changes revision B's base layers, so revision B is no longer a
metal-only change of release 1.1. It is laid out from the patched sources of
release 1.2 (``eco/``), the netlist that also proves revision A's changed
layout equal to the RTL. The eight ``lock_lost`` flip-flops are ordinary
scan flip-flops there: chain 33 has 1,741 flip-flops against 1,733 before,
and all 34 chains shift (``make top-b-scan``). ``make top-b-equiv`` proves
the routed netlist equal to the patched RTL. The spare placement gives 60
groups (1,140 cells), every register within 49.5 um of a spare flip-flop.
The metal-only change at revision B (``ECO_MAP_B``, ``make top-b-eco-gds``,
``signoff/asrc_b_eco.toml``) stays in ``eco/`` but is no longer built; it
runs at commit 8262958, where run S28 signed it off.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Release 1.1 (S22's layout)
     - Run B2
     - Run B3
   * - Setup, worst
     - +34.2 ps
     - +75.8 ps
     - +65.6 ps
   * - Hold, worst
     - +24.0 ps
     - +15.3 ps
     - +14.4 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization
     - 80%
     - 80%
     - 80%

Keep-out check
--------------

``scripts/check_floorplan.py`` tested cells, pins and M1 to M6 shapes of the
routed layouts against a box 0.6 um short of the keep-out on its east and
north edges (34.55 x 48.13 um at revision A). It now tests them against the
keep-out as the flow draws it, rounded up to whole sites and rows (35.154 x
48.870 um), and keeps the 0.6 um only for the test that the placement and
routing blockages cover the specification's box. Two damaged copies of
release 1.1's revision B, each with one shape moved into the strip that the
old box left out, pass the old check and fail the new one::

  == bad_cell old    PASS asrc floorplan: 2700 pins, 173924 components
  == bad_cell new    FAIL cell _5306_ lies in the keep-out
  == bad_wire old    PASS asrc floorplan: 2700 pins, 173924 components
  == bad_wire new    FAIL net _0004_ has an M1 to M6 wire in the keep-out

Every final layout passes it: release 1.1's tops, revision A of release 1.2
and run B3.

SLVT share
----------

``scripts/check_slvt.py`` now runs on the final layout of every level as
well as on the placed one (``make lane-final-check``, ``top-eco-final-check``,
``top-b-final-check``), in CI and in ``make signoff``. Fill, decap and tap
cells are not counted, since they carry no logic; the placed figures were
counted with the tap cells until now.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed
     - Final
   * - Lane (GDS ``f311d562``)
     - 6.8% of 37,941 cells
     - 9.9% of 40,228 cells
   * - Top A, release 1.2 (``81ecfd74``)
     - 13.3% of 30,973 cells (release 1.1's placement)
     - 11.8% of 52,406 cells
   * - Top B, run B3 (``a1518757``)
     - 12.4% of 30,941 cells
     - 10.1% of 51,348 cells

Given a limit of 10%, the check passes the lane's final layout (9.9%) and
fails revision A's (11.8%), so it reads the figure that it prints.

Sign-off
--------

S29 was the whole sign-off of revision B's new layout (``signoff/asrc_b.toml``,
commit 92fe5c7, GDS ``a1518757``) with ``--record``. It failed on one item
alone, because this build had no run of the lane's own::

  FAIL  levels       0 of 1 items passed, 0 s
          fail asrc_lane: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL asrc_b (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Without the lane's report the top also drew no lane power, so S29's drop
(0.91%) and power (26.2 mW) are the top's alone. S30, the lane's whole run
on its unchanged GDS (``f311d562``), gave SIGNOFF PASS with every figure
equal to S26's record. S31 then repeated S29::

  PASS  slack        42 of 42 items passed, 88 s
  PASS  frozen       2 of 2 items passed, 110 s
  PASS  clocks       64 of 64 items passed, 504 s
  PASS  mutants      2 of 2 items passed, 1031 s
  PASS  drc          3 of 3 items passed, 1620 s
          note: the deck ran on 279 of the die's 1392 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 2852 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=520.15 period_ns=0.74074 setup_slack_ns=0.062486 hold_slack_ns=0.014815 timed_endpoints=31312 ...
  SIGNOFF PASS asrc_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S25)
     - Release 1.2, metal-only (S28)
     - Release 1.2, new layout (S31)
   * - Setup, SS
     - +39.0 ps
     - +18.5 ps
     - +62.5 ps
   * - Hold
     - +25.4 ps
     - +24.2 ps
     - +14.8 ps
   * - Drop VDD / VSS (estimate)
     - 1.06% / 1.05%
     - 1.06% / 1.05%
     - 1.06% / 1.05%
   * - Power (estimate)
     - 520.4 mW
     - 520.4 mW
     - 520.2 mW
   * - Utilization
     - 80.3%
     - 80.3%
     - 80.2%
   * - Mutants, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20

The worst hold at S31 is a scan path between channels, from
``u_channel5/status_occupancy[6]`` into ``u_channel6/status_occupancy[7]``
at FF (+14.8 ps in both modes), which the flow's final report reads as
+14.4 ps: the flow's repair to 30 ps did not hold there after routing. It is
10.6 ps below release 1.1's revision B and passes. The flat timing of
revision B (``make flat-timing-b``) gives +9.2 ps of setup and +8.3 ps of
hold, the lanes' own paths, as at revision A. The routed picture is
``runs/asrc_b_routed.png``.

CI (``make check``) on a clean checkout of commit 92fe5c7 passed 51 of 51
steps in 54 minutes, beside S29, and rebuilt revision B's GDS byte for byte
(``a1518757``) with eight threads where this build used seven.

Deck draws
----------

Two further draws of the deck on the same GDS, ``signoff run
signoff/asrc_b.toml --only drc --seed N`` for N = 1 and 2, passed like S31's
(279 windows each, no marker in a judged rule). ``scripts/deck_windows.py``
over the three runs::

  476 of 1392 windows checked over 3 runs

Not run or not checked
----------------------

- 916 of revision B's 1,392 windows, which no draw reached.
- The release run from a clean checkout.
- Revision A and the lane were not signed off again, since neither layout
  changed (S27 and S26 judged the same GDS); S30 ran the lane whole for the
  levels check of S31.
