Lane placement
==============

L1 placed the lane at medium synthesis effort. The worst path, -163.6 ps, was
a clock-domain crossing: the lane's constraints did not yet bound the Gray
write pointer into its synchronizer, so the path was timed as an ordinary
path between ``adc_clk`` and ``core_clk``. The core-domain paths were 70 ps
short, mostly in the slot's Booth product and sum stages.

L2 added the crossing bounds and a placed setup repair, and went to high
synthesis effort. The crossing still failed. The scan flip-flop swap after
the floorplan destroys and recreates each flip-flop, and with them the
constraints' exceptions on those flip-flops. The swap now reads the
constraints again afterwards (L3), which cleared it.

L3 then met timing, but port buffers and repair had pushed the placed lane to
54.4%, over its 54% starting point, and the floorplan check failed. The
outline now counts the scan flip-flops, taps, a buffer per port and a 3%
allowance for repair (L4, 52.3%).

L6 widened the lane from 210 to 224 um, so that the die stays close to 2.5:1,
and synthesized against a late derate of 1.10, 5% beyond the constraints'.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - L1
     - -163.6
     - -3,685
     - 53%
   * - L2
     - -162
     - -1,119
     - 54.4%
   * - L6
     - +12.2
     - 0
     - 51.7%

From ``build/asrc_lane/placed_timing.rpt`` of L6, the closest crossing and
the read control's depth compare::

  u_read.depth[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  712.09  663.03   49.07 (MET)

Not checked at this stage: clock trees, hold (fast corner -3.8 ps before any
tree), routing.
