Integration notes
=================

TROMSO-ASRC is delivered as one hard block, ``asrc``, in two outline
revisions, and the retimer places two copies, one per side. Revision A is the
base. In revision B the neighbouring PCS/FEC block takes a strip of 6% of the
height off the north edge. Every west, east and south pin and the keep-out
stay at the same coordinates, and the north pins keep their order and x on
the new edge. The eight lanes inside are the same hardened ``asrc_lane`` in
both revisions.

Outlines
--------

Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die
     - Area
     - Keep-out
   * - A
     - 234.36 x 609.12 um
     - 142,753 um2
     - 0 to 35.154 in x, 0 to 48.870 in y
   * - B
     - 234.36 x 572.40 um
     - 134,148 um2
     - the same

The keep-out holds the chip's fuse bank and process monitor. The block puts no
cell there and no wire on M1 to M6; M7 to M9 may cross it. The block's LEF
covers it on M1 to M6, and its final DEF carries it as a placement blockage.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``adcN_clk`` and ``adcN_data``, each level with the lane pin it feeds,
       lane 0 to the south (1,544 pins)
   * - East
     - M4
     - ``eqN_valid`` and ``eqN_data``, level with their lanes (968 pins)
   * - North
     - M5
     - the clocks and resets in the middle (``core_rst_n``, ``core_clk``,
       ``axi_clk``, ``axi_rst_n``), the ADC resets and the AXI write channels
       to the west, the AXI read channels to the east (118 pins)
   * - South
     - M5
     - ``scan_en``, ``test_mode`` and the 34 pairs of ``scan_in`` and
       ``scan_out``, east of the keep-out (70 pins)

The pins of each revision are in the PINS section of its final DEF
(``build/asrc_eco/final.def``, ``build/asrc_b/final.def``) and in its LEF
abstract (``build/views/asrc_eco/asrc.lef``, ``build/views/asrc_b/asrc.lef``).
``make compare-pins-eco`` reads both final DEFs and fails unless every west, east
and south pin of revision B has revision A's layer, shape and coordinates,
every north pin keeps its layer, shape and x in the same order, and the
keep-out is the same. Supply pins follow the die and are not compared.

Every data port of the top meets an LVT ``BUFx2`` of its own beside its pin,
inputs and outputs alike, and no data port wires straight into a lane pin or
into logic. The clock ports meet the clock trees' buffers. ``adc0_clk`` and
``adc1_clk`` also wire straight into their lanes' clock pins, because there
the tree builder balanced the top's capture registers against the lane's own
tree with the lane's pin at the root.

Clocks
------

- ``core_clk`` (1.35 GHz) and ``axi_clk`` (675 MHz) come from the chip's
  clock generator. ``axi_clk`` must come from the divider that also clocks the
  control hub, with its rising edges on rising edges of ``core_clk``.
- The skew between the ``core_clk`` and ``axi_clk`` ports must stay within
  20 ps at every corner. The block's constraints add these 20 ps to the
  uncertainty of every path between the two clocks, in both directions.
- ``adc0_clk`` to ``adc7_clk`` are the recovered clocks of the ADC array,
  830.08 MHz nominal. The resampler absorbs up to +600 ppm between any ADC
  clock and ``core_clk`` (see ``doc/plan.rst`` for the loop range).

Clock insertion delay
---------------------

The table gives, for each clock port, the insertion delay to the clock pins
of the registers and register files of both levels, with the eight lanes
timed in place from their own routed netlists and parasitics
(``make clock-figures-eco`` and ``make clock-figures-b``, on the release 1.2
layouts of commit 92fe5c7). Each figure lies midway between the early and late
arrival of the rising edge in functional mode, with 5% OCV, and includes the
port's modelled ``BUFx2`` driver. The skew is the latest clock pin less the
earliest over both levels. Every port budget (Port timing, below) counts from
the mean arrival over the top's own registers of that clock (the last two
columns), so that is where the ADC's launch clock and the equalizer's capture
clock must be aligned. The clock nets that cross a lane's edge carry no wire
delay in this analysis, because each level's parasitics end at the edge, so
the lanes' figures are a few picoseconds early. The register files' figures
rest on their typical-only view and are estimates. Revision B's full table is
written by ``make clock-figures-b``.

One ADC array serves either revision, so both must present the same timing
at every lane's capture registers. Revision B's ADC trees are therefore built
as copies of revision A's: the same cells at the same places, with every
capture register and lane clock pin on the same net as in revision A
(``flow/common/clock_copy.tcl``). The west column holds the same pins, lanes
and capture registers in both revisions, so the copies arrive within a few
picoseconds of revision A's. ``make compare-clocks`` holds each ADC clock's
mean arrival at revision B's capture registers to revision A's within 5 ps
at SS and FF, and fails beyond it, in CI and in ``make signoff``. The 5 ps
are 0.4% of the ADC clock period, and well inside the margins of every ADC
clock's paths at both revisions, which the flow's final reports give as at
least +27 ps of hold and +158 ps of setup. The core and AXI clocks differ
between the revisions (table), so the chip's clock tree must be balanced to
the timing views of the revision that it places.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, min / mean / max (ps), A
     - Register files, min / mean / max (ps), A
     - Skew (ps), A
     - Mean at the top's registers (ps), A / B
   * - ``core_clk``
     - SS
     - 558.2 / 571.6 / 610.2
     - 599.4 / 605.7 / 616.5
     - 58.3
     - 596.5 / 565.5
   * - ``core_clk``
     - FF
     - 321.1 / 333.4 / 359.0
     - 340.9 / 346.8 / 358.1
     - 37.8
     - 345.1 / 323.1
   * - ``axi_clk``
     - SS
     - 524.5 / 538.8 / 558.4
     - none
     - 33.9
     - 538.8 / 469.1
   * - ``axi_clk``
     - FF
     - 308.9 / 313.3 / 321.3
     - none
     - 12.4
     - 313.3 / 279.8
   * - ``adc0_clk``
     - SS
     - 137.1 / 143.5 / 149.9
     - 166.0 / 166.9 / 168.6
     - 31.6
     - 140.9 / 141.0
   * - ``adc0_clk``
     - FF
     - 72.1 / 77.8 / 86.7
     - 91.1 / 91.8 / 93.0
     - 20.9
     - 73.8 / 73.8
   * - ``adc1_clk``
     - SS
     - 137.8 / 143.1 / 149.9
     - 166.0 / 166.9 / 168.6
     - 30.8
     - 140.2 / 140.7
   * - ``adc1_clk``
     - FF
     - 72.8 / 77.7 / 86.7
     - 91.1 / 91.8 / 93.0
     - 20.2
     - 73.5 / 73.8
   * - ``adc2_clk``
     - SS
     - 169.9 / 178.4 / 186.2
     - 191.9 / 192.8 / 194.6
     - 24.7
     - 185.5 / 184.8
   * - ``adc2_clk``
     - FF
     - 92.7 / 94.8 / 100.0
     - 104.5 / 105.2 / 106.3
     - 13.6
     - 94.8 / 94.6
   * - ``adc3_clk``
     - SS
     - 170.5 / 177.7 / 184.7
     - 192.5 / 193.4 / 195.1
     - 24.7
     - 183.5 / 185.2
   * - ``adc3_clk``
     - FF
     - 93.0 / 94.6 / 100.3
     - 104.8 / 105.5 / 106.6
     - 13.6
     - 94.1 / 95.0
   * - ``adc4_clk``
     - SS
     - 172.0 / 180.4 / 188.3
     - 194.0 / 194.9 / 196.6
     - 24.7
     - 187.4 / 190.4
   * - ``adc4_clk``
     - FF
     - 93.8 / 96.4 / 101.1
     - 105.5 / 106.3 / 107.4
     - 13.6
     - 96.9 / 98.3
   * - ``adc5_clk``
     - SS
     - 172.1 / 180.9 / 189.3
     - 194.1 / 195.0 / 196.7
     - 24.7
     - 188.3 / 187.2
   * - ``adc5_clk``
     - FF
     - 93.7 / 96.5 / 101.0
     - 105.5 / 106.2 / 107.3
     - 13.6
     - 97.2 / 96.8
   * - ``adc6_clk``
     - SS
     - 171.3 / 180.5 / 189.5
     - 193.3 / 194.2 / 196.0
     - 24.7
     - 188.3 / 187.1
   * - ``adc6_clk``
     - FF
     - 93.4 / 95.9 / 100.7
     - 105.1 / 105.8 / 107.0
     - 13.6
     - 96.3 / 96.1
   * - ``adc7_clk``
     - SS
     - 171.0 / 179.1 / 187.4
     - 193.0 / 193.9 / 195.6
     - 24.7
     - 185.8 / 187.7
   * - ``adc7_clk``
     - FF
     - 93.2 / 95.1 / 100.5
     - 105.0 / 105.7 / 106.8
     - 13.6
     - 95.0 / 95.9


Resets
------

All resets are active low and may be asserted and released asynchronously. A
recovered ADC clock may stop while its reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``: the lanes' read sides, the tracker, the launch registers
     - 16 ``core_clk`` cycles, clock running
   * - ``axi_rst_n``
     - ``axi_clk``: the AXI4-Lite slave, the register link and bank
     - 16 ``axi_clk`` cycles, clock running
   * - ``adcN_rst_n``
     - ``adcN_clk``: lane N's write side
     - 16 ``adcN_clk`` cycles, clock running

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Outside load or driver
   * - ``adcN_data``
     - 420 ps input delay against ``adcN_clk`` (the ADC abuts the block)
     - driven like ``BUFx2_ASAP7_75t_L``
   * - ``eqN_data``, ``eqN_valid``
     - 300 ps output delay against ``core_clk``
     - 4 fF
   * - ``s_axi_*``
     - 800 ps input and output delay against ``axi_clk`` (the control hub is
       across the die)
     - 10 fF on outputs
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - 25% of the clock period in and out
     - 4 fF

Delays count from the mean clock arrival at the block's port registers.

Test
----

Scan shift runs at 250 MHz with ``scan_en`` and ``test_mode`` high. The
reset synchronizers are not on the chains, and ``test_mode`` holds them
released. Every chain passes its input to its output unchanged after as many
shift clocks as it has flip-flops (``make top-scan``, ``make top-b-scan``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flip-flops (A / B, layouts of runs S27 and S29)
   * - 4N, 4N + 1, 4N + 2, N = 0 to 7
     - ``core_clk``
     - ``scan_in`` and ``scan_out`` of the chain's index
     - 2,123 to 2,149 / 2,124 to 2,149
   * - 4N + 3
     - ``adcN_clk``
     - ``scan_in[4N + 3]``, ``scan_out[4N + 3]``
     - 398 / 398
   * - 32
     - ``core_clk``
     - ``scan_in[32]``, ``scan_out[32]``
     - 2,226 / 2,225
   * - 33
     - ``axi_clk``
     - ``scan_in[33]``, ``scan_out[33]``
     - 1,733 / 1,741, with revision B's eight ``lock_lost`` flip-flops

Lock loss bits
--------------

From release 1.2, bit 3 of each lane's ``LANE_STATUS`` (0x10C + 0x20 N) is
``lock_lost``. It is set when the block's copy of that lane's locked bit
falls, whatever the cause (a loss of lock, a setpoint or ratio write that
breaks it, ``LANE_CTRL.enable`` cleared, or a core or ADC reset), and stays
set until software writes 1 to bit 3 of the same register with
``s_axi_wstrb[0]`` high. A write of 0, or with ``s_axi_wstrb[0]`` low, leaves
it, and no other bit of ``LANE_STATUS`` can be written. ``axi_rst_n`` clears
it. Reads of release 1.1 return 0 in bit 3, so software that ignores the bit
is unaffected. A typical use:

- read ``LANE_STATUS`` of each lane after the lanes have locked, and write
  0x8 to clear any ``lock_lost`` that the start left set
- poll it, and treat a set bit as a disturbance of that lane's samples since
  the last clear, even when locked reads 1 again; clear it once handled

After scan test the bits hold arbitrary values until ``axi_rst_n`` is
asserted. ``doc/interface.rst`` (Lock loss) gives the outcome where a clear,
a read and each reset meet.

Spare cells
-----------

Each level carries groups of 19 RVT spare cells for metal-only changes
(``doc/plan.rst``, Spare cells): 35 groups in each lane, 54 at the top of
revision A and 60 at the top of revision B. Their inputs are tied low through
a tie cell of their own group and their outputs are open. None is on a scan
chain or a clock net, and their flip-flops are neither scan flops nor timed.
A metal-only change keeps every cell, tap and fill cell where it is. At
revision A release 1.2 takes 98 of the top's spares for the ``lock_lost``
bits (``runs/2026-12-27-release-1.2-eco.rst``). Those eight flip-flops are on
no scan chain, so at revision A the pattern generator must treat them as
unknown and mask ``response_data[3]`` of chain 33 where they reach it
(``doc/plan.rst``, Scan loss in release 1.2). Revision B is laid out from
release 1.2's RTL, keeps all its spares, and has the eight flip-flops on
chain 33.

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide, over the whole
die. The M9 straps run north to south at a pitch of 20.16 um per net, and the
M8 straps east to west at 10.08 um. The chip's bumps or upper grid join
them on M9. The static drop limit of 3% per rail is shared as 2.0% for the
top's grid and 1.0% inside each lane. The drop figures feed the grid at every
M9 strap, since no bump map was given; with real bumps the top's share will
be higher. Every power and drop figure rests on the register files'
typical-only view and is an estimate.

Hand-off views
--------------

``make views`` writes the views of each level from its finished layout into
``build/views/asrc_lane/``, ``build/views/asrc_eco/`` (revision A) and
``build/views/asrc_b/`` (revision B), and ``make signoff`` ends with it. The
files are named after the cell, which is ``asrc`` in both revisions.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``CELL.gds``
     - layout; the top's holds the eight lanes (the register files' cells are
       empty, since the PDK has no layout for them)
   * - ``CELL.lef``
     - abstract; each pin carries its own wiring within 2 um of the edge, the
       obstruction holds every V1 to V4 cut within 2 um of the edge, one shape
       a cut, and the top's covers the keep-out on M1 to M6
   * - ``CELL_slow.lib``, ``CELL_typical.lib``, ``CELL_fast.lib``
     - timing views, each written with one corner loaded and without port
       drivers
   * - ``CELL.v``
     - final netlist
   * - ``CELL_slow.spef``, ``CELL_typical.spef``, ``CELL_fast.spef``
     - parasitics; ASAP7 has one set of extraction rules, so the three files
       hold the same extraction
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - constraints of each mode as sign-off reads them, in ps and fF
   * - ``signoff_report.json``
     - the level's sign-off report, made on this GDS

The timing views are written at the slow (SS), typical (TT) and fast (FF)
corners from the constraints' layout mode: every clock at its functional
rate, with ``scan_en`` and ``test_mode`` left free, so that they hold the
``func`` paths and the scan paths at the functional rate. The lane's LEF and Liberty are the files that the top
was built and signed off with. In the constraints each port budget counts
from a named register clock pin (``-reference_pin``) whose arrival is nearest
the mean at the slow and fast corners.

Sign-off status
---------------

Release 1.2 is under way. Its record runs give SIGNOFF PASS: S26 for the
lane, S27 for revision A (the metal-only change, ``signoff/asrc_eco.toml``)
and S31 for revision B (laid out from release 1.2's RTL,
``signoff/asrc_b.toml``). Its release run from a clean checkout is still to
come.

Release 1.1 is the current release. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 8300bef gave SIGNOFF PASS for the lane
partition (S23) and both revisions of the top (S24, S25), every own check
passed, and it built the views above (``runs/2026-12-26-release-1.1.rst``).
Its layouts are those of commit f5c123c, which the record runs S20 to S22
judged, byte for byte. Release 1.0 is runs S17 to S19 (commit c08e8ed, views
from commit a6550c0). The tops' LEF abstracts carry every cut within
2 um of their edge as obstruction, which makes them large (about 32 MB). The
README lists each figure with its run and commit.
