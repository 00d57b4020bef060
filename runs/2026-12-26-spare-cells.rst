Spare cells in both levels
==========================

Release 1.1 puts spare cells into the lane and into the top at both
revisions, for metal-only changes on its base layers. The RTL is unchanged;
the flow places them after the first global placement
(``flow/common/spares.tcl``) and ``make lane-spares``, ``top-spares`` and
``top-b-spares`` check the routed layouts. The plan is in ``doc/plan.rst``,
Spare cells.

First tries
-----------

- With two rows a group was 4.59 um wide. The top's west and east columns
  are rows of 4.64 um with a tap cell at each end, so no group fitted there,
  and the greedy placement for reach kept adding groups beside the same
  capture register until the die was full (9,301 groups before it stopped
  with FLW-0945). Groups now take three rows (3.08 um), and the placement
  stops with FLW-0947 when a group does not bring its register within
  reach.
- At a reach of 40 um the top needed 70 groups for reach alone (3% of its
  routed cell area). At 56 um, a quarter of the lane's width, it needs 44 to
  46, and the regions get one each.
- The first lane layout met its 28 um reach at placement but ended with a
  register 27.3 um from a spare flip-flop after legalization and repair, so
  the groups now aim at 90% of the reach. The final layout has 25.0 um.
- The search for a free place walked the rows site by site against every
  fixed cell of the die, which at the top (176,000 tap cells and spares)
  did not end. It now intersects the free spans of the rows.

Results
-------

From ``make lane-spares`` and ``make top-spares`` on the final layouts::

  PASS 35 spare groups, 665 cells, every input tied, no output loaded, none on a clock net or scan chain;
    6565 registers, furthest 25.0 um from a spare flip-flop, limit 28.0 um
  PASS 54 spare groups, 1026 cells, every input tied, no output loaded, none on a clock net or scan chain;
    6175 registers, furthest 50.4 um from a spare flip-flop, limit 56.0 um
  PASS 56 spare groups, 1064 cells, ... furthest 50.4 um, limit 56.0 um    (revision B)

Groups by region, from the same checks; a group placed for reach is counted
in the region that holds it:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed for reach, for the regions
     - By region
   * - Lane
     - 26, 9
     - settings 3, loop 4, read 4, elsewhere 24
   * - Top A
     - 44, 10
     - south 4, north 4, tracker 2, channel0 to channel6 3 or 4 each (25),
       elsewhere 19 (columns and corridors)
   * - Top B
     - 46, 10
     - south 5, north 5, tracker 2, channel0 to channel6 3 to 5 each (25),
       elsewhere 19

Sign-off needs no entry for the spares: its structure check passed on every
level, the spare flip-flops' tied clock pins left the constrained check
clean, and equivalence with the RTL passed. Flat timing and the clock
figures leave out the spare flip-flops' clock pins by name, and
``make flat-timing`` prints their count (1,002 at A, 1,008 at B).

The check was seen to fail on two damaged copies of the lane's final DEF::

  floating input:  FAIL spare_05_nand0/B: input is not connected
  moved by 30 um:  FAIL spare_24_flop0: at (147.666, 54.540), away from its group at (116.370, 54.270)
                   FAIL spare_24_flop0: at (147.666, 54.540), outside region settings

Before and after
----------------

Sign-off figures of the release 1.0 runs (S17 to S19) against those of the
release 1.1 runs (S20 to S22). The top's cell area also grew by the hold
buffers that its repair adds now that its buffer cap is 50%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.0 / 1.1
     - Top A 1.0 / 1.1
     - Top B 1.0 / 1.1
   * - Setup, SS
     - +11.1 / +6.0 ps
     - +93.0 / +60.5 ps
     - +63.8 / +39.0 ps
   * - Hold
     - +8.3 / +8.4 ps
     - +14.9 / +23.0 ps
     - +17.1 / +25.4 ps
   * - Power (estimate)
     - 60.6 / 61.8 mW
     - 511.4 / 520.7 mW
     - 510.7 / 520.4 mW
   * - Drop VDD (estimate)
     - 0.53% / 0.62%
     - 1.04% / 1.06%
     - 1.06% / 1.06%
   * - Utilization
     - 53.8% / 54.9%
     - 75.2% / 75.4%
     - 80.0% / 80.3%
   * - Placed cells
     - 39,165 / 40,228
     - 49,810 / 52,406
     - 48,245 / 53,688
   * - Cell area
     - 6,016 / 6,150 um2
     - 6,441 / 6,684 um2
     - 6,348 / 6,812 um2
