Flat timing across the hierarchy
================================

``make flat-timing`` times the routed top with the eight routed lanes in place
of their timing views, in both modes at the slow and the fast corner, from the
flow's extracted parasitics of each level. Before the scan chains were led
through the channel registers it gave -46.0 ps at func/slow on lane 7's scan
inputs (S4 layouts).

Timer
-----

On the layouts of commit 2b9e890 the first run gave -25.0 ps at func/slow,
inside lane 4, from ``u_loop.ratio[4]`` to ``u_loop.step[31]``. The lane's
own sign-off gives that endpoint +20.7 ps (run S8). Timing the lane alone, on
sign-off's netlist and parasitics, gave -9.8 ps with laypnr's timer and
+20.7 ps with the stock OpenROAD timer that sign-off runs. The difference lies
in the cells: laypnr gives the kit's full adders' carry arcs 10 to 12 ps more
(``FAx1`` 47.6 ps against 35.3 ps on the same load and slew). The choice of
delay calculator changed neither result. Flat timing stands in for what
sign-off does not see across the levels, so it now runs on the stock timer
(``tools/tools.mk``, ``TIMER``). With that timer the hierarchy is linked with
``link_design -hier`` and the cell LEFs, and every lane instance is looked up
by name.

Hold into the lanes
-------------------

On the stock timer the same layouts gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
   * - func, slow
     - +11.2
     - +9.1
   * - func, fast
     - +313.8
     - -4.3
   * - shift, slow
     - +181.0
     - +14.1
   * - shift, fast
     - +412.1
     - +9.2

Two endpoints missed hold at func/fast, ``u_lane0`` and ``u_lane1``'s
``u_window.next_row[29]``, the first flop of each lane's chain 2. Each is fed
by the top's channel register next to the lane (``u_channelN/cfg_loop_enable``
through the chain's end inverter) and sits behind a clock gate, so it is
clocked late. The lane's fast timing view holds the lane's clock tree without
its derate, so the top's hold repair, which read the view with 10 ps of
margin, left these paths about 14 ps short of what flat timing finds.

The top now repairs hold with 25 ps of margin. In a trial layout with that
margin the same endpoints met hold, with the worst hold at func/fast +7.8 ps.
The repair inserted 7,651 hold buffers instead of 6,001, and the flow's worst
setup at the slow corner went from +89.8 ps to +49.3 ps.

Final layouts
-------------

On the layouts of commit 7ece1c9 (runs R6 and R7), every mode and corner
passes at both revisions:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A setup / hold (ps)
     - Revision B setup / hold (ps)
   * - func, slow
     - +11.2 / +30.0
     - +11.2 / +30.0
   * - func, fast
     - +295.9 / +7.8
     - +291.5 / +2.4
   * - shift, slow
     - +204.9 / +30.4
     - +157.7 / +30.4
   * - shift, fast
     - +453.3 / +8.9
     - +396.7 / +11.1

The worst setup of both, +11.2 ps, lies inside a lane (``u_loop``), where the
lane's own sign-off gives more. The check failed on the layouts before the
margin was raised, at func/fast, so it does show a missed endpoint. The stock
timer warns that its hierarchical linking is still in development; the lane
instances were found, no parasitic was left unread, and the worst paths run
through the expected cells.
