Flat timing against sign-off at the top
=======================================

Flat timing (``make flat-timing``) times the routed top with the eight routed
lanes read as netlists, from the flow's ``6_final.spef`` of each level.
Sign-off times the top alone, with the lanes as their Liberty views, from its
own extraction. On the release 1.0 layouts (runs S18 and S19) flat timing gave
+1.8 ps of hold at the fast corner of revision A, while the top's flow repairs
hold to 30 ps of margin and sign-off's worst hold at the top is +14.9 ps. We
compared the two timers path by path on the register bank's scan path from
``u_register_bank/g_lane[7].ratio_nom[19]`` to ``g_lane[2].ratio_nom[15]``,
whose registers both sit behind clock gates, and on the worst paths inside
the top in both modes at both corners.

What was run
------------

Every run read the release layouts in place (``build/asrc``, ``build/asrc_b``
and ``build/asrc_lane`` of the release build) and wrote only to a scratch
folder:

- ``scripts/flat_timing.tcl`` as released and as changed below, for both
  revisions, both modes and both corners, one thread each;
- a copy of sign-off's generated timing script for func/FF, func/SS and
  shift/FF, with ``report_checks`` of the compared paths added after the
  constraints. Its worst slacks equal S18's (+298.4/+14.9, +93.0/+31.4 and
  +449.8/+14.9 ps);
- a dump of the worst path to every endpoint from the flat session, joined
  by endpoint with sign-off's own slack list (``sta.tsv``) of S18.

The register bank path
----------------------

All three timers give this path the same hold, about 21 ps at the fast corner
and in both modes:

.. list-table::
   :header-rows: 1

   * - Timer
     - FF (ps)
     - SS (ps)
   * - Flat timing (func, and shift once fixed)
     - +21.8
     - +57.9
   * - Sign-off, S18 (func and shift)
     - +20.9
     - +55.2
   * - Layout flow, final report (fast)
     - +21.8
     - not reported

The cells, the clock gates and the uncertainty (8 ps) agree. Only the stage delays of the ``axi_clk`` tree
differ, so that sign-off clocks the two registers 21 and 24 ps later, with
3 ps more skew, and gives 2 ps more credit back::

  flat      33.41   48.49 v clkbuf_1_0_0_axi_clk/Y (BUFx8_ASAP7_75t_R)
  sign-off  36.37   51.61 v clkbuf_1_0_0_axi_clk/Y (BUFx8_ASAP7_75t_R)
  flat       0.71  289.56 ^ u_register_bank/g_lane[7].ratio_nom[19]$_SDFFE_PP1P_/CLK
  sign-off   0.71  310.28 ^ u_register_bank/g_lane[7].ratio_nom[19]$_SDFFE_PP1P_/CLK
  flat       0.76  340.23 ^ u_register_bank/g_lane[2].ratio_nom[15]$_SDFFE_PP0P_/CLK
  sign-off   0.70  364.00 ^ u_register_bank/g_lane[2].ratio_nom[15]$_SDFFE_PP0P_/CLK
  flat     -35.37  312.86   clock reconvergence pessimism
  sign-off -37.54  334.46   clock reconvergence pessimism
  flat               21.78   slack (MET)
  sign-off           20.89   slack (MET)

The +1.8 ps of flat timing is another path, from ``u_channel5/cfg_ki[2]``
through lane 5's scan input 2 to ``u_lane5/u_window.next_row[21]``, behind the
lane's own clock gate. Sign-off sees it only at the lane's view, as +23.0 ps
at ``u_lane5/scan_in[2]``. This is the gap between the lane's view and its
netlist that ``2026-12-25-flat-timing.rst`` describes, now 21 ps.

Why the path has 21 ps and not 30 ps
------------------------------------

The top's flow did not reach its margin. Both hold repairs on revision A
stopped at the repair's buffer limit, which is 20% of the instances by
default:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends below 30 ps
     - Hold buffers
     - Worst hold after (ps)
   * - Clock tree (``cts_finish.tcl``)
     - 8,771
     - 8,168, the limit
     - +16.2
   * - Global route
     - 6,585
     - 10,023, the limit
     - +23.2

From ``4_1_cts.log``::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8168 buffers, ...

The repair works from the worst end upwards, so it left thousands of ends
between about 21 and 30 ps, and the final report's ``axi_clk`` group reads
+21.1 to +22.0 ps. Revision B's clock tree round also stopped at its limit
(7,960 buffers). Its global route round stayed under the limit but still
missed the margin (RSZ-0064).

Flat timing is the right view of this path, so the change belongs to the
top's layout:

- In the clock tree stage (``POST_CTS_TCL``, ``flow/common/cts_finish.tcl``)
  the top's timing repair must pass ``-max_buffer_percent`` above the
  default of 20 to ``repair_timing``, from a setting in
  ``flow/asrc/config.mk`` so that the lane keeps its own.
- The stock global route stage runs its repair with no extra arguments, so
  its limit cannot be raised from a setting. A
  ``POST_GLOBAL_ROUTE_TCL`` for the top has to repeat the hold repair with
  the same margin (``estimate_parasitics -global_routing``,
  ``repair_timing -hold -hold_margin 30 -max_buffer_percent N``), then
  ``global_route -start_incremental``, ``detailed_placement`` and
  ``global_route -end_incremental``.
- Both logs must be free of RSZ-0508. Between the global route estimate and
  the final extraction the top's worst hold fell from +23.2 ps to +15.9 ps
  (``u_launch1/eq_data_out[34]``), so the repair's own figure proves nothing
  about the routed result: the check is flat timing at 30 ps.

Shift mode left the gated registers untimed
-------------------------------------------

In shift mode ``scan_en`` holds every clock gate's SE at 1. The kit's ICG
cells have a falling arc from CLK to GCLK with the condition
``(ENA) + (!ENA * SE)`` and a rising arc with none. The timer turns off an
unconditioned arc whenever a conditional arc between the same pins holds, so
GCLK lost its rising edge. The arrivals at
``u_register_bank/g_lane[2].u_ratio_gate.u_cell/GCLK`` at shift/FF were,
with the kit's libraries::

  (axi_clk v) r ---:--- f 2248.86:2292.90

and with the condition removed::

  (axi_clk ^) r 254.05:299.01 f ---:---
  (axi_clk v) r ---:--- f 2248.86:2292.90

With the kit's libraries flat timing in shift mode gave no rising clock to
1,117 of the top's registers and 43,440 of the lanes', counted 81,710
unconstrained endpoints, and found no path to ``g_lane[2].ratio_nom[15]`` at
all. It still printed PASS. Sign-off reads its own copy of the sequential
libraries, which differs from the kit's only in that condition, and times
these registers.

Other causes checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Flat timing
     - Sign-off
     - Effect
   * - Clock reconvergence pessimism
     - on, same pin
     - on, same pin
     - none
   * - Analysis
     - on-chip variation
     - on-chip variation
     - none
   * - Derates
     - the SDC's 5%, early and late, cells and nets
     - the same SDC
     - none at the top
   * - Register file derate
     - missing before this change
     - inside the lane's view
     - inside the lanes only
   * - Case analysis, latencies, SDC
     - ``constraints/asrc.sdc`` with ``SIGNOFF_MODE``
     - the same
     - none
   * - Clock gate arcs
     - the kit's libraries
     - condition removed
     - shift mode (above)
   * - Parasitics
     - the flow's ``6_final.spef``
     - its own extraction
     - a few ps, up to 45 ps on long crossings

On the top's own endpoints, flat minus sign-off hold is +1.1 ps on average at
FF (from -37.8 to +19.4 ps) and +2.1 ps at SS. The nets compared have the same
total resistance and capacitance in both extractions (within 5% on the clock
trunks), but sign-off's networks have fewer and larger segments (8 against 39
resistors on ``clknet_1_0_0_axi_clk``) and make the trees slower. The largest
differences are the ``axi_clk`` to ``core_clk`` paths from the register bank
to the channels (``g_lane[6].kp[2]`` to ``u_channel6/cfg_kp[2]``: flat
+128.4 ps, sign-off +166.2 ps), where the ``axi_clk`` tree is 22 ps longer in
sign-off while ``core_clk``'s is 5 ps longer, and where the two timers pick
opposite data edges. Sign-off's own parasitics could not be read into the
flat netlists as they are (13,705 drivers were left unannotated), so they
were not tried further.

The worst top paths of each run, from the flat dump and S18:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Endpoint
     - Flat (ps)
     - Sign-off (ps)
   * - func, SS
     - setup
     - ``u_launch7/eq_data_out[101]/D``
     - +90.3
     - +93.0
   * - func, SS
     - hold
     - ``u_launch1/eq_data_out[34]/SI``
     - +26.2
     - +31.4
   * - func, FF
     - output setup
     - ``eq6_data[113]``
     - +284.7
     - +298.4
   * - func, FF
     - hold
     - ``u_launch1/eq_data_out[34]/SI``
     - +15.9
     - +19.7
   * - func, FF
     - hold
     - ``u_channel1/cm_corr[12]/SI``
     - +23.6
     - +18.9
   * - shift, SS
     - recovery
     - ``u_launch0/u_reset_sync.sync_first/RESETN``
     - +258.9
     - +252.2
   * - shift, SS
     - hold
     - ``u_launch1/eq_data_out[34]/SI``
     - +26.2
     - +31.4
   * - shift, FF
     - recovery
     - ``u_launch0/u_reset_sync.sync_second/RESETN``
     - +456.2
     - +449.8
   * - shift, FF
     - hold
     - ``u_launch1/eq_data_out[34]/SI``
     - +15.9
     - +19.7

For ``u_launch1/eq_data_out[34]`` the cells again agree, the credit is within
1 ps and the clock stages differ: flat clocks the launching register at 309.7 ps and the
capturing one at 345.0 ps, sign-off at 320.8 and 352.6 ps.

Changes to flat timing
----------------------

- The sequential libraries are read from a copy, written to the system's
  temporary folder and deleted once read, in which the clock gates'
  conditional falling arc has no condition. The script fails unless it finds
  that arc once in every clock gate.
- The register files in every lane take 0.90 early and 1.10 late on their
  cell delays, as the lane's constraints give them. At FF a read arc goes
  from 228.9 to 239.8 ps. No worst figure moved.
- The script fails if ``check_setup`` reports an unclocked register or an
  unconstrained endpoint. Both lists are empty in the eight runs after the
  change.
- It prints the count of drivers whose nets the parasitics leave partly or
  wholly unannotated (below).

Results
-------

Worst setup and hold over the whole flat design, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - A before
     - A after
     - B before
     - B after
   * - func, SS
     - +14.9 / +26.2
     - +14.9 / +26.2
     - +14.9 / +26.8
     - +14.9 / +26.8
   * - func, FF
     - +284.7 / +1.8
     - +284.7 / +1.8
     - +278.6 / +7.1
     - +278.6 / +7.1
   * - shift, SS
     - +203.3 / +26.2
     - +203.3 / +26.2
     - +183.8 / +26.8
     - +183.8 / +26.8
   * - shift, FF
     - +456.2 / +10.8
     - +456.2 / +1.8
     - +411.0 / +10.8
     - +411.0 / +7.1

Every run passed before and after. The script in its final form, which also
prints the annotation counts, gave the same figures again for revision A at
func/FF and shift/FF and for revision B at shift/FF. In shift mode at FF the worst hold is now
the lane 5 path above on revision A, and on revision B the same path into
lane 7 (``u_channel7/cfg_kp[1]`` to ``u_lane7/u_window.next_row[21]``). The
kit's libraries had left both untimed in shift mode.

The check was seen to fail twice on bad inputs, revision A at shift/FF with
the kit's libraries read unchanged::

  FLAT TIMING FAIL: Warning: There are 81710 unconstrained endpoints.

and at func/FF with the hold uncertainty of ``core_clk`` raised from 8 to
12 ps in a copy of the constraints::

  FLAT TIMING func fast setup 284.7 ps hold -2.2 ps
  FLAT TIMING FAIL

Open items
----------

- Nets that cross a lane's edge are timed without part or all of their wire,
  because each level's parasitics end at the edge and the timer joins no two
  pieces of one net. On revision A at func/FF, 1,904 drivers are unannotated
  (1,744 of them the lanes' output buffers, the rest full adder outputs that
  drive nothing) and 2,280 partly annotated (the nets into the lanes), and
  1,920 and 2,279 on revision B. Paths
  across the lanes' edges are therefore estimates, whose setup misses the
  delay of the missing wire.
- The equalizer outputs read 6 to 14 ps less setup at FF and 13 to 22 ps less
  at SS in flat timing than in sign-off, and the AXI outputs within 4 ps
  (10 ps on ``s_axi_rresp`` at SS). This was not traced. In flat timing the
  lanes' registers are among ``core_clk``'s sinks when the constraints find
  the mean clock arrival for the port budgets, which is a likely cause.
- The lane boundary path at +1.8 ps against +23.0 ps at the view is not
  explained beyond the earlier record.
- Paths into and out of the register files rest on their typical-only view,
  so their flat figures are estimates, with the derate or without.

What followed
-------------

The top's hold repair now takes up to 50% of the instances in buffers
(``HOLD_BUFFER_PERCENT`` in ``flow/asrc/config.mk``), in the clock tree stage
through ``cts_finish.tcl`` and after global routing through a hook that adds
the cap to the stock repair (``flow/common/hold_buffers.tcl``). On the release
1.1 layouts, with the spare cells in, neither stage of revision A logs
RSZ-0508 or RSZ-0064; revision B's two stages still end with RSZ-0064 and no
RSZ-0508. The clock tree stage inserted 13,798 hold buffers at A and 13,980
at B, and global routing another 6,019 at A.

The register bank's chain was stitched anew with the new placement, so the
path from ``g_lane[7].ratio_nom[19]`` no longer exists. Sign-off's worst hold
at ``g_lane[2].ratio_nom[15]`` is now +54.9 ps on its data input and +105.8 ps
on its scan input. Over the top's own endpoints (the lanes' pins and the
ports left out) its worst hold at FF is +23.6 ps at A
(``u_cm_tracker/sample_integral[105]``, from ``u_channel3/integral[21]``) and
+25.4 ps at B (``u_register_link/response_stage[2]``), against +14.9 ps on
the release 1.0 layouts. That is within 7 ps of the 30 ps margin that the
flow repairs to with its own parasitics, the gap that the extractions leave.

Flat timing on the same layouts, at the commit of release 1.1, worst setup
and hold over the whole design in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - A
     - B
   * - func, SS
     - +9.2 / +20.2
     - +9.2 / +28.1
   * - func, FF
     - +281.7 / +8.3
     - +284.9 / +8.3
   * - shift, SS
     - +238.7 / +20.2
     - +129.0 / +28.1
   * - shift, FF
     - +448.3 / +8.3
     - +396.0 / +8.3

The worst hold, +8.3 ps in both revisions, is inside lane 0
(``u_phase.phase_second[16]`` to ``u_phase.select_first[2]``), where the lane's
own sign-off reads +8.4 ps. The worst setup, +9.2 ps, is also a lane's own
path. The spare flip-flops (1,002 at A, 1,008 at B), whose clock pins are
tied low, are the only registers left without a clock, and the script counts
them.
