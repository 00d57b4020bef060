TROMSO-ASRC specification
=========================

TROMSO-ASRC is the receive-sample resampler of one side of an octal 50G PAM4
retimer. Eight identical lane partitions (``asrc_lane``, instances ``u_lane0``
to ``u_lane7``) sit under a shared top (``asrc``). Each lane takes 32 six-bit
ADC samples per beat on its own recovered clock, buffers them across into the
core clock domain, and resamples them under a proportional-plus-integral loop
that holds its elastic buffer near a setpoint. It delivers 20 samples per core
cycle to the equalizer on the east edge. The top holds the AXI4-Lite register
bank, the common-mode tracker, the port pipelines, the reset synchronizers of
its own regions and the test control.

The implementation is in ASAP7 at a 1.35 GHz core clock. Ports and registers
are in ``doc/interface.rst``; this document gives the behaviour, the formats,
the timing and the floorplan that they rest on.

Levels
------

The planned sizes were estimates made before the RTL was written. The table
gives them beside what synthesis produced with the function complete, which
the floorplan is derived from.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned size
     - Synthesized
     - Signal layers
   * - ``asrc_lane``
     - 8
     - 36,000 cells and 3 register files
     - 34,660 cells and 3 register files (run S6)
     - M1 to M5
   * - ``asrc``, own logic
     - 1
     - 28,000 cells
     - 15,301 cells (run S15)
     - M1 to M7, supplies on M8 and M9

The first synthesis gave 15,257 cells (``runs/2026-12-25-trial-synthesis.rst``),
and sign-off counts 15,286 in the current netlist. Every function of ``doc/interface.rst`` is in it, so the planned size was
corrected, not the logic padded. The top's outline is set by the lanes, and
the smaller logic only lowers the utilization of its channels and bands.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (hold / setup)
   * - ``core_clk``
     - north port
     - 740.74 ps (1.35 GHz)
     - 8 / 22 ps
   * - ``axi_clk``
     - north port, from the chip's divider that also clocks the control hub;
       rising edges on every other rising edge of ``core_clk``
     - 1481.48 ps (675 MHz)
     - 8 / 22 ps
   * - ``adc0_clk`` to ``adc7_clk`` (``adc_clk`` in a lane)
     - west ports, one per lane, asynchronous to the core and to each other
     - 1204.70 ps (830.08 MHz), up to +600 ppm faster in operation
     - 8 / 30 ps

The block has no clock divider. ``axi_clk`` is declared in the constraints
with its edges on those of ``core_clk``, so paths between the two domains are
timed as synchronous paths. The integration notes give the skew that the chip
must hold between the two ports.

There are two modes. In ``func`` every clock runs at its own rate. In
``shift`` (scan shift) every clock port is driven at 4.0 ns, ``scan_en`` and
``test_mode`` are high, and the chains shift.

Sample and word formats
-----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC and output sample
     - 6-bit two's complement, -32 to +31
   * - ADC beat, ``adc_data[191:0]``
     - sample k (0 to 31) on bits 6k+5 to 6k; sample 0 is the earliest
   * - Output word, ``eq_data[119:0]``
     - slot j (0 to 19) on bits 6j+5 to 6j; slot 0 is the earliest
   * - Ratio word R
     - unsigned 1.31: input samples per output sample
   * - NCO accumulator A
     - unsigned 5.27: position inside the current 32-sample row
   * - Step S
     - unsigned 5.27, S = 20 x R27, where R27 = R >> 4 (R truncated to 27
       fraction bits)
   * - Occupancy error, ``err``
     - signed 11 bits, samples
   * - Integral I
     - signed 28 bits, units of 2^-31 in ratio, saturated to
       [-2^27, 2^27 - 1]
   * - Common-mode correction ``cm_corr``
     - signed 28 bits, units of 2^-31 in ratio, saturated to
       [-2^27, 2^27 - 1]
   * - Interpolator coefficient
     - signed 8 bits, unity = 64 (2.6 format)

Lane datapath
-------------

Write side
~~~~~~~~~~

The top's capture register samples ``adcN_data`` on each rising edge of
``adcN_clk`` and drives the lane's ``adc_data``. The lane registers the beat
once more (``din``) and writes it into one row of the buffer on the next edge.
The buffer is three ``fakeregfile_64x64`` two-clock register files behind the
wrapper ``asrc_sram_64x64``, 64 bits each, so one row holds one beat of 32
samples and the buffer holds 64 rows (2,048 samples).

The write row counter ``wr_ptr`` has seven bits, six of row address and a
wrap bit. The write side never stalls. Writes count from zero after each
release of the ADC-side reset, so row ``k mod 64`` holds the k-th beat written
since that release, and the port beat sampled by the capture register on edge
e is written on edge e + 2.

``wr_gray`` is the Gray code of ``wr_ptr`` and is registered on ``adc_clk``.
It is loaded from the incremented count on the same edge as ``wr_ptr``, so the
two always agree and a row shows in ``wr_gray`` from the edge that writes it.
It is the only signal of the write side that the core side reads, apart from
the ADC reset state.

Read side
~~~~~~~~~

The read side runs on ``core_clk``. Its state is the read row ``rn`` (seven
bits, in the same space as ``wr_ptr``) and the NCO accumulator ``A``. Each
cycle in which the lane is running issues one output beat. A beat is defined
by ``rn``, ``A`` and ``R27`` of that cycle.

Slot j (0 to 19) of the beat lies at the position

   P(j) = 32 x rn + (A + j x R27) / 2^27

in samples, counted from the first sample of row 0. Its integer part is
n(j) = floor(P(j)) and its phase is ph(j), bits 26 to 22 of the fraction of
A + j x R27 (the top five fraction bits, truncated). With taps t = 0 to
TAPS - 1 and first tap offset f = -floor((TAPS - 1) / 2), the slot's output is

   y(j) = sat6( (sum over t of c[ph(j)][t] x x[n(j) + f + t] + 32) >>> 6 )

where x[m] is the m-th buffered sample, ``>>>`` is an arithmetic shift (floor),
and sat6 saturates to -32..+31. For ``TAPS`` = 6 the taps are n - 2 to n + 3.
Samples before the first sample of the start row of a run (see Start and
slip) read as zero.

After each beat, A becomes (A + S) mod 2^32 and ``rn`` advances by one when
the sum carries. S is below 21.06, so ``rn`` advances at most once per cycle.

Window aligner. Rows are prefetched into a window of the previous, current
and next rows; the buffer read of the row after next is in flight. A barrel
shift by the integer part of A gives base-aligned samples. For R in the clamp
range below, floor(P(j)) - floor(A / 2^27) - j - 32 x rn is -1, 0 or +1, so
each slot selects its taps with a three-way select.

Coefficients. The table has 32 phases by ``TAPS`` coefficients. It is
generated by ``model/gen_coeffs.py`` into ``rtl/asrc_coeff_rom.sv`` for every
value of ``TAPS`` from 3 to 8, and the lane selects the one it is built with.
Each phase is a windowed-sinc fractional-delay filter at delay ph/32,
quantized so that its coefficients sum to exactly 64.

The sinc is weighted by a Kaiser window (beta 1.5) centred on the
interpolation point, with a half-width of ceil(TAPS / 2) samples. Each phase
is rounded to units of 1/64, and the rounding residue is added one unit at a
time to the largest taps. For ``TAPS`` = 6 the output differs from the ideal
value at the exact slot position by 0.90 LSB rms (SNR 19.0 dB) for a
band-limited signal up to 0.45 of the sample rate at 8 LSB rms, and by
0.72 LSB rms (SNR 27.4 dB) for the tone 24 cos(2 pi 0.25 m + 0.3) of input
sample m (from ``model/loop.py``). Most of the first figure is the six-tap
filter's own error near the band edge (0.78 LSB rms), and the truncated phase
adds a mean delay of 1/64 sample. The second figure changes with the tone's
phase. At a quarter of the rate the input samples meet only four points of
the tone, so their rounding, and with it the error, depends on where those
points lie.

Output. ``eq_data`` carries 20 samples with ``eq_valid`` high for each beat,
in beat order, a fixed number of core cycles after the beat is issued
(``doc/interface.rst``, Latencies). While ``eq_valid`` is low, ``eq_data`` is
zero. A beat that has been issued is delivered even if ``go`` falls behind it,
but a core reset drops the beats in flight.

Loop
~~~~

All loop registers are in the core domain and update on each rising edge of
``core_clk``. The path from the write pointer register to a new ratio word is
seven core cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Next value
   * - 1
     - ``ws1``
     - ``wr_gray``
   * - 2
     - ``ws2``
     - ``ws1``
   * - 3
     - ``W``
     - binary of ``ws2``
   * - 4
     - ``err``, ``occ``
     - occ = 32 x ((W - rn) mod 128) - floor(A / 2^27);
       err = sat11(occ - setpoint)
   * - 5
     - ``P``, ``I``
     - P = err x 2^kp; I = sat28(I + err x 2^ki) while running with the loop
       enabled, else held
   * - 6
     - ``sum``
     - R_nom + P + I + cm_corr
   * - 7
     - ``R``
     - sum clamped to [R_MIN, R_MAX]
   * - 8
     - ``R27``, ``S``
     - R27 = R >> 4; S = 20 x R27

``rn`` and ``A`` in cycle 4 are the values of the same cycle. The NCO adds the
S of the current cycle. The limit of eight core cycles from the write pointer
register to a new R is met with one cycle in hand; the testbench checks it by
comparing every output sample with a model that has exactly this latency, and
the lane holds an assertion on it.

With the loop disabled (``loop_enable`` low), P, I and cm_corr are taken as
zero and R = clamp(R_nom). I is cleared at every edge at which ``go`` is low,
so it is zero in OFF, and it is held in WAIT and PRIME. It is updated at an
edge when the state before that edge is RUN and ``loop_enable`` is high, the
slip cycle included. A core reset clears I but none of the other loop
registers (W, occ, err, P, sum, R, R27, S), which follow the table in every
cycle, also while the reset is held.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - R_nom reset value
     - 0x7DED097B (0.9837963)
     - 26.5625 / 27.0
   * - R_MIN
     - 0x79435E60 (0.9473684)
     - R27 at least ceil(18 x 2^27 / 19), below which slot 19 at A = 0 needs a
       select of -2
   * - R_MAX
     - 0x86BCA1AE (1.0526316)
     - R27 at most floor(20 x 2^27 / 19), above which slot 19 needs a select
       of +2
   * - kp (proportional shift)
     - 17 to 21, reset 19
     - ratio per sample of error is 2^(kp - 31)
   * - ki (integral shift)
     - 4 to 9, reset 9
     - ratio per sample of error per cycle is 2^(ki - 31)

The register bank clamps writes of kp and ki to these ranges, so the lane's
own loop and the common-mode loop stay stable at every setting that software
can reach. ``model/loop.py`` checks the corners of the ranges.

Start and slip
~~~~~~~~~~~~~~

The read side has four states: OFF, WAIT, PRIME and RUN. The lane is
``go`` when its ``enable`` setting is set, its core reset is released and the
core side sees the ADC side out of reset.

- Any state goes to OFF when ``go`` is low. In OFF, and in every cycle in
  which ``go`` is low, the lane loads ``rn`` from ``W`` at the edge, so ``rn``
  lags ``W`` by one cycle and occ reads 0, or 32 for one cycle after ``W``
  advances by a row. A is zero and I is zero.
- OFF goes to WAIT when ``go`` is high, with ``rn`` = W and A = 0.
- WAIT goes to PRIME when 32 x ((W - rn) mod 128) >= setpoint.
- PRIME lasts four cycles and loads the window, then goes to RUN. The previous
  row of the window is zero at the start of RUN.
- RUN issues one beat per cycle. If (W - rn) mod 128 < 4 (empty end), the lane
  declares a slip: ``rn`` advances by 2, A = 0, and the state goes to WAIT. If
  (W - rn) mod 128 > 60 (full end), the lane declares a slip: ``rn`` =
  W - ceil(setpoint / 32), A = 0, and the state goes to WAIT, which passes to
  PRIME in the next cycle. Each slip adds one to the slip count, which
  saturates at 65,535. No beat is issued in a cycle that declares a slip.
- No beat is issued and no slip is declared in a cycle in which ``go`` is
  low, whatever the state.

The slip band. Rows ``rn`` and ``rn + 1`` are in the window and row
``rn + 2`` is the furthest row requested. The write pointer that the core
sees is older than the true one by up to two core cycles and one ADC cycle
(2.7 ns, three beats at +600 ppm). At the empty end a run needs rows up to
``rn + 2`` written before it reads them: W - rn >= 4 leaves one row in hand.
At the full end the writer must not reach the row that is read next: the true
writer position is at most W + 3, and W - rn <= 60 keeps it at least one row
away from ``rn + 2`` + 64. So no read meets a write on one row of a
two-clock macro while the lane runs, and the testbench asserts it.

At the empty end the lane waits for new data instead of rewinding, so no
sample is sent twice. It restarts two rows ahead because parts of rows
``rn`` and ``rn + 1`` have already been delivered. At the full end it jumps
to the setpoint.

Lock. ``locked`` is set once the lane has been in RUN with the magnitude of err below 64 for
1,024 consecutive cycles, and cleared in the first cycle that breaks either
condition. It is a register, so it rises at the edge that ends the 1,024th
such cycle and falls at the edge that ends the first cycle that breaks them.
A cycle counts as in RUN when the state register holds RUN, also when ``go``
is already low in it. A cleared ``enable`` or an ADC reset therefore clears
``locked`` one edge after the state has gone to OFF.

Common-mode tracker
-------------------

Each lane offers its integral I (``cm_integ``) and ``cm_eligible``, which is
high in each cycle in which the state is RUN and the lane's ``loop_enable``
input register is set. The tracker sits in the
middle channel of the top. Every 64 core cycles it takes the eligible lanes'
integral terms, and with n eligible lanes (n > 0) it updates

   cm_corr = sat28(cm_corr + ((sum of eligible I) x RECIP[n]) >>> (15 + cm_shift))

with RECIP[n] = round(2^15 / n). With no eligible lane it holds. With the
tracker disabled, cm_corr is zero. cm_shift is 7 to 12 (reset 8), clamped by
the register bank. The correction reaches every lane's ``sum`` stage; its
latency from the lanes' I registers to their ``sum`` registers is given in
``doc/interface.rst``. In the RTL a sampled I reaches the ``sum`` registers
25 core cycles later (23 to the lanes' ``cm_corr`` ports, then the lane's
input register and ``sum`` stage).

The tracker is a slower outer loop around the lanes' integrators. With kp,
ki and cm_shift as above its gain per core cycle, 2^-(cm_shift)/64, is at most
a tenth of 20 x 2^(17 - 31), which keeps the common mode stable (see
``model/loop.py``).

The model confirms this at every setting in range, with a tracker latency of
12 cycles. The largest pole magnitude over one tracker period is 0.99976, at
kp 21, ki 4 and cm_shift 7, where the least damped common-mode pair has a
damping ratio of 0.12 and a time constant of about 264,000 cycles. The
latency can grow to several hundred cycles with little change. A lane's own
loop is least damped (0.27) at kp 17 and ki 9. At the default settings a lane
locks 1,172 to 1,224 core cycles after ``go`` at 0 and +600 ppm, and a
frequency step of 600 ppm moves the occupancy error, averaged over 1,024
cycles, by less than 2 samples without losing lock (from ``model/loop.py``,
over 16 means of 64 cycles). The err register itself carries a sawtooth of
about 32 samples as rows arrive, so the figure holds only for the average.

Resets
------

Resets are active low, asserted asynchronously and released synchronously.
Each domain has its own reset, and each region of the top synchronizes the
resets that it uses. Functional registers take synchronous resets, because
the kit's scan flip-flops have none. Only the reset synchronizers keep an
asynchronous clear; ``test_mode`` holds their outputs released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - every lane's read side, the tracker and the east launch registers;
       the channel registers carry the cleared values one cycle later, and
       the settings path keeps the bank's values
     - 16 ``core_clk`` cycles
   * - ``axi_rst_n``
     - the AXI4-Lite slave, the request and response link, the register bank
     - 16 ``axi_clk`` cycles
   * - ``adcN_rst_n``
     - lane N's write side
     - 16 ``adcN_clk`` cycles

A reset of one domain alone:

- ``core_rst_n``: every lane goes to OFF, ``eq_valid`` is low, and the
  tracker clears. The register bank keeps its settings. While the reset is
  held, status reads show every lane in OFF: running and locked low, the slip
  count and integral zero, and the ratio and occupancy that the loop computes
  in OFF.
- ``axi_rst_n``: the slave drops ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` as soon as the reset is asserted, drops any response, and
  the settings return to their
  reset values, which the lanes then use.
- ``adcN_rst_n``: lane N's write pointer returns to zero. The core side of
  that lane sees the ADC reset state through a reset synchronizer of its
  own on ``core_clk``, cleared by ``adcN_rst_n`` itself, so ``go`` falls as
  soon as the reset is asserted, even with ``adcN_clk`` stopped. The lane goes
  to OFF, ignoring the write pointer, and leaves the tracker. Four core cycles after
  it sees the release it restarts as after its own reset. Other lanes and
  cm_corr are not disturbed beyond the lane's absence from the tracker.

Scan
----

Scan chains are built per clock domain. Each lane has three core-domain
chains and one ADC-domain chain, and the top adds one core-domain chain and
one AXI-domain chain, 34 in all. Every clock gate takes ``scan_en`` on its
test enable. Only the reset synchronizers' flip-flops are left off the
chains.

At revision A the eight ``lock_lost`` flip-flops of release 1.2 are spare
flip-flops wired in metal after the chains were stitched, so they are on no
chain (Scan loss in release 1.2 below). Revision B is laid out from release
1.2's RTL, and its eight are on the AXI chain.

At the top the chains are stitched by location after placement. Each lane's
ADC chain leaves the lane and continues through that lane's capture
registers to its port. Each of the lane's core chains enters it from the top's
own core registers and returns through them. From its south-edge port the
chain takes one register in every channel that it crosses, then runs along
the lane's own channel to the lane's scan input, and comes back the same way
from the lane's scan output. So no scan wire spans more than about one lane.
The south band holds no core registers, so the first and last hop of every
core chain cross it and lane 0 (about 107 um). The lane chains also take
registers next to those, so that every core chain is about as long, and the
top's core and AXI chains take the rest.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flip-flops (layout of run S15)
   * - 4N, 4N + 1, 4N + 2 (lane N's core chains)
     - ``core_clk``
     - ``scan_in`` and ``scan_out`` of the same index
     - 2,124 to 2,149
   * - 4N + 3 (lane N's ADC chain)
     - ``adcN_clk``
     - ``scan_in[4N + 3]``, ``scan_out[4N + 3]``
     - 398
   * - 32 (the top's core chain)
     - ``core_clk``
     - ``scan_in[32]``, ``scan_out[32]``
     - 2,226
   * - 33 (the AXI chain)
     - ``axi_clk``
     - ``scan_in[33]``, ``scan_out[33]``
     - 1,733

Floorplan
---------

The die is a tall rectangle. The eight lanes are stacked from lane 0 at the
south to lane 7 at the north, each spanning the width, so samples flow from
the ADC pins on the west through the lane to the equalizer pins on the east.
All sizes below are derived by ``flow/asrc_lane/outline.tcl`` and
``flow/asrc/outline.tcl`` from the synthesized netlists, on the kit's 0.054 um
row and placement grid.

Lane
~~~~

The lane's area follows from its synthesized cells at 54% utilization,
counting the scan flip-flops that replace the plain ones, the tap cells, one
buffer per port and 3% for timing repair. With 37,055 cells this gives
223.99 x 56.16 um. We chose the width first, so that the die comes out close
to 2.5:1, and took the height from the area.

The three register files (8.36 x 28.0 um each) stand upright in a row at the
west end, mirrored so that their pin edge faces east toward the aligner, at
x = 0, 15.39 and 30.78 um. Each pin edge has a channel of 7.03 um for the hold
buffers that the register file's 50 ps hold time calls for. The macros block
M1 to M4, so horizontal lane wiring passes above and below the macro row on M4
and over it on M5. The ADC pins sit on the west edge above and below the macro
row, the equalizer pins on the east edge, and the settings, status, common-mode,
clock, reset and test pins on the north edge, with ``core_clk`` in the middle.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A
     - Revision B
   * - Die
     - 234.36 x 609.12 um
     - 234.36 x 572.40 um
   * - South band, holding the keep-out
     - 49.68 um
     - 49.68 um
   * - Lanes
     - 8 x 56.16 um
     - 8 x 56.16 um
   * - Channels between lanes
     - 8.64 um, 10.80 um between lanes 3 and 4
     - same
   * - North band
     - 47.52 um
     - 10.80 um
   * - West and east columns
     - 5.18 um each
     - same
   * - Keep-out, southwest corner
     - 35.15 x 48.87 um
     - same, at the same place

The keep-out is 15% of the die width by 8% of the revision A height. It
carries a hard placement blockage, no rows and routing blockages on M1 to M6,
so only M7 top wiring and the M8 and M9 power straps cross it. It lies under
the position that the bottom lane's ADC pins would take if the stack started
at the south edge, so the whole stack stands on the south band instead, and
all eight lanes stay identical. The band is 49.68 um, the keep-out's height
rounded up to the lanes' 2.16 um placement grid. East of the keep-out it holds
the register bank and the test control.

The north band holds the AXI4-Lite slave and the roots of ``core_clk`` and
``axi_clk``. In revision A it is 6% of the die height plus 10.80 um; the 6%
holds only top wiring and decap, and revision B gives it up. The west column
holds each lane's ADC capture register beside its pins, the east column each
lane's equalizer launch register, and each channel the lane's pipeline
registers beside its north edge. The common-mode tracker sits in the wider
middle channel, the shortest distance from all eight lanes.

Pins are placed from the south edge: each lane's ADC and equalizer pins level
with the lane pins they feed, in lane order, and the scan pins on the south
edge east of the keep-out. The north pins follow the interface grouping. In
revision B only the north edge moves, and the north pins keep their order.

Power grid
----------

Each lane has M1 and M2 rails and M5 straps at 10.08 um pitch across the whole
lane. Fed from rails alone, a 167 um run of logic would drop about 13% of the
supply, against the lane's share of 1.0%. The top has M8 and M9 straps over
the whole die, joined to every lane's M5 straps through via stacks, and its own
M1, M2 and M5 grid in the bands, columns and channels. The M9 straps stand
20.16 um apart on each net. With the M8 straps at the same pitch, the top
dropped 2.01% on VDD once sign-off drew each lane's own 59.9 mW through its via
stacks (run S10), against the top's share of 2.0%, so the M8 straps stand at
10.08 um, which doubles the via stacks into every lane. Each M5-M8 stack has
at most six rows of cuts: filled across the whole 1.6 um crossing, its M6 and
M7 pads broke M6's 0.64 um wrong-way width. The static drop limit of
3% per rail is shared as 1.0% in the lane and 2.0% at the top, because the two
add. Each register file counts 1.0 mW at full rate, as the specification
states; sign-off adds that to the power that the register file's typical-only
view gives, so every drop figure below is an estimate.

The register files need more. Their supply pins are horizontal M4 bars 8.17 um
long, and straps at 10.08 um cross each 8.36 um wide file once per net, so each
file was fed through a single column of vias at one end of its bars. At the
power that the workload gives each file (6.0 mW, from the typical-only view),
this dropped 10.8 mV (1.55%) on VDD and 9.55 mV (1.36%) on VSS. Over the macro
row and the channel east of it, up to 46 um from the west edge, the straps are
therefore five times as dense: 2.016 um apart on each net, with VDD and VSS
alternating 1.008 um apart on the lattice of the regular straps. Each file is
then crossed by four straps of each net. Every strap runs the full height of
the lane and is a supply pin, so the top's via stacks reach the new straps as
well. A dense strap that would cover only the end of a file's bars is left
out (three of them): its via to the bar would be as narrow as the overlap,
with an M4 pad of the bar's 96 nm height, which the deck rejects where the
file has no layout.

.. list-table::
   :header-rows: 1

   * - Lane static drop (estimate)
     - VDD
     - VSS
   * - Straps at 10.08 um only
     - 1.55% (10.8 mV), register file 0
     - 1.36% (9.55 mV), register file 1
   * - Dense straps over the macro row
     - 0.56% (3.92 mV), a clock buffer
     - 0.56% (3.92 mV), a clock buffer

The register files themselves now drop at most 1.9 mV. The figures come from
sign-off's power and drop checks on the routed lane (runs S1 and S3 in
``runs/runs.rst``), with the register files' power from their typical-only view.

Clock trees
-----------

- ``core_clk`` enters in the middle of the north edge. The tree builder
  drives the top's registers and the eight lanes' clock pins from it,
  balanced against the insertion delay that each lane's timing view gives
  (about 260 ps at the slow corner). A hand-placed trunk down the die with a
  tap per channel was the first plan; the built tree meets the clock checks
  at every corner without it, so it was not needed.
- Inside a lane the register files' clock pins are taken off the tree while
  it is built and then hung on the register tree, each on a leaf buffer of
  its own, so that their 25 fF pins neither form a separate macro tree nor
  slow the edge of the flip-flops beside them.
- ``axi_clk`` has its own tree from the north to the slave, the link and the
  register bank, balanced with ``core_clk``.
- Each ``adcN_clk`` has a short tree in the west column beside its lane's
  clock pin, continuing into the lane.
- One ADC array serves either revision, so revision B's ADC trees are
  revision A's. The tree builder balances the capture registers against the
  lane's own tree in one of two forms (the lane's pin at the root and three
  levels to the registers, or a leaf buffer on the pin and four levels), and
  which form a lane gets follows small differences in placement. At
  revision B the built ADC trees are therefore replaced by copies of
  revision A's after its tree stage, with the same cells at the same places
  and each sink, found by name, on the same net. The routed layouts must
  agree within 5 ps (``doc/integration.rst``, Clock insertion delay).

Spare cells
-----------

Every level carries spare cells, so that a late fix in the register bank, the
AXI slave's read path, a lane's settings, status or loop logic can be made in
the metal layers alone. The layout flow puts them in after the first global
placement, when every register has its place, so the RTL and the netlists
from synthesis have none.

A spare group is 19 RVT cells in three abutted rows, 3.1 um wide, so that it
also fits in the top's 4.6 um columns between their tap cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a change
   * - ``INVx2``, ``BUFx2``
     - 3, 2
     - polarity, drive and small delays
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - address decode and enables
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way mux or one more leg of a read mux
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare or a counter bit
   * - ``DFFHQNx1``
     - 3
     - a new control or status bit with a two-stage synchronizer
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

Every output is left open, no spare is on a scan chain or a clock net, and
each is fixed in place and kept from repair. A spare flip-flop added by a
change therefore has no scan path and must be listed as such in that change.

Groups are placed by two rules. First, a group goes where a register is
furthest from any spare flip-flop, until every register has one within the
reach below. The groups aim at 90% of the reach, because legalization and
repair still move the registers. Second, the rest of the budget, and at least
one group each, goes to the regions where changes are expected. At the top
these are the floorplan's own fence regions (``south`` for the register bank
and test control, ``north`` for the AXI slave, ``tracker`` and ``channel0`` to
``channel6`` for the channels' settings and status registers). The lane has no
fences, so its regions are the boxes that hold the middle 80% of the
registers of ``u_settings``, ``u_loop`` and ``u_read`` after global placement.
The lane's status registers lie in the last two.

The reach is a quarter of the lane's width (56 um) at the top, whose registers
lie in thin columns and channels around the lanes, and an eighth (28 um) in
the lane, where the logic is densest.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (for reach, in regions)
     - Spare cells
     - Area
     - Furthest register from a spare flip-flop
   * - Lane
     - 35 (26, 9)
     - 665
     - 86.2 um2, 1.4% of 6,150 um2
     - 25.0 um
   * - Top, revision A
     - 54 (44, 10)
     - 1,026
     - 133.1 um2, 2.0% of 6,684 um2
     - 50.4 um
   * - Top, revision B
     - 60 (50, 10)
     - 1,140
     - 147.8 um2
     - 49.5 um

The budget is 1.5% of the cell area at global placement in the lane, which
ends at 1.4% of the routed cell area. The top's cell area grows 2.3 times from
global placement to the routed layout (port and hold buffers, the clock
trees), so its budget is 3.3% at global placement. Its registers need more
groups than that for the reach, so the spares end at 2.0% of the top's routed
cell area. The lane's outline is unchanged: the 54% starting utilization
holds for the logic (52.2% placed), and the spares add 0.7 points (52.9%).
The figures are from the layouts of the release 1.1 runs (S20 and S21 in
``runs/runs.rst``), and for revision B from release 1.2's layout (run B3).

``make lane-spares``, ``top-spares`` and ``top-b-spares`` check each routed
level against the record that placed its spares (``spares.txt`` in the flow's
results): the mix of every group, its region, tied inputs, open outputs, no
clock net or scan chain, and the reach. A metal-only change on these base
layers is judged by sign-off's own frozen check with ``keep =
["base_layers"]`` against this release's final DEF, which compares cells,
masters, places and orientations, fill included.

Metal-only changes
------------------

A change after the base masks are frozen is made on the routed top as the
layout flow left it, in these steps:

- The base is release 1.1's routed top, rebuilt by make from the frozen RTL
  and flow. Its GDS must equal release 1.1's, byte for byte, before the
  change is applied.
- The change is written as a small netlist of the spare kinds, whose inputs
  are signals that the top already has: the request link's last stage, the
  bank's synchronized reset, the status copy registers and their inputs, and
  the response register. Registers are found by name. A decode that the
  change could share is taken only where its logic function, evaluated from
  the base netlist, equals the one needed.
- Every net of the change must stay under the cells' slew limit, and the
  spare cells are x1 and x2, so nets are kept short. The lanes go in pairs,
  the two written in different cells so that both fit one spare group, and
  each pair takes the nearest group that holds it, the pair with the least
  setup slack at a status copy first. The shared gates (the read mux, its
  selects, the clear decode and the buffers) then take the fewest remaining
  groups nearest to the bank's status registers that hold them. A spare of
  another kind stands in where its other inputs, left on the tie cell, make
  it the same gate (an AOI21 with B low is a NAND2, for example).
- The bank's signals are tapped by inverters beside their drivers, one per
  pair for the reset and the clear, so that the bank's own nets gain little
  wire, and the flip-flops' outputs are buffered for the read mux.
- A new flip-flop's clock joins the nearest leaf of the AXI clock tree whose
  clock arrives no earlier than at the status copy of its lane (within 5 ps),
  one new flip-flop to a leaf, so that the new register has the copy's time
  for its input and no leaf's load grows much.
- The spares' inputs leave the tie cells, and only the nets that the change
  touches lose their wires and are routed again by the global and detailed
  routers in incremental mode.
- No cell is added, removed, moved or resized, and the fill stays, so every
  base layer is unchanged. Sign-off's frozen check compares the changed
  layout with the base (``keep = ["base_layers", "pins", "outline"]``).
- The new flip-flops are on no scan chain.

If the spares within reach cannot make a change, the gap is a finding about
the spare plan, recorded by kind, count and distance. Base cells are never
added to make a change fit.

Scan loss in release 1.2
------------------------

At revision A the eight ``lock_lost`` flip-flops are spare flip-flops wired
after the chains were stitched, so shift can neither load nor read them, and
no pattern tests the gates of the change. Their values are unknown in every
capture and reach ``response_data[3]`` of the AXI chain through the read
mux, so the pattern generator must treat them as unknown sources and mask
``response_data[3]`` in patterns that decode a ``LANE_STATUS`` read. After
scan test the bits hold arbitrary values until ``axi_rst_n`` is asserted.
The chains themselves do not change. Revision B has no such loss.

Partition budgets
-----------------

Every functional port of a lane meets a register of the top beside the lane's
edge. ``adc_data`` comes from the ADC capture register in the west column,
``eq_data`` and ``eq_valid`` go to the equalizer launch register in the east
column, and the settings, status and common-mode ports meet the channel
pipeline registers beside the north edge. Each such path from register to
register is split between the two levels. Delays count from the mean clock
arrival at the lane's own port registers, as they do at the top.

We estimate each level's own part at the slow corner from the kit's SS LVT
Liberty (SDFHx1 clock to output 50 ps, BUFx2 27 to 32 ps at 2 to 4 fF, setup
29 ps), with the 5% derate and 30 ps of skew between the top's tree and the
lane's:

.. list-table::
   :header-rows: 1

   * - Path
     - Part outside the lane
     - Part inside the lane
   * - Into the lane
     - launch register 55 ps, driver and channel wire 35 ps, skew 30 ps:
       120 ps
     - port buffer 30 ps, route to the first register 60 ps, setup 30 ps:
       120 ps
   * - Out of the lane
     - channel wire and buffer 40 ps, setup 30 ps, skew 30 ps: 100 ps
     - clock to output 55 ps, fanout and route 60 ps, port buffer 30 ps:
       145 ps

At 740.74 ps less 22 ps of uncertainty, about 475 ps are left beyond the two
parts. Half of that to each level puts the outside part at 46 to 49% of the
period. We round it up to half of the period for every functional port, on
both clocks. That leaves the lane at least 200 ps of margin on the core clock
and 450 ps on the ADC clock, and the top at least 250 ps.

Scan ports are different. In the first layouts chains 4N to 4N + 3 of the
top entered lane N straight from the top's ports, and the top's sign-off
(runs S2 to S5) found 380 to 550 um of buffered wire from the south edge to
the upper lanes. Lane 7's scan inputs missed setup at the slow corner by up to
119.6 ps. The core chains now enter and leave each lane through a register of
the top in the lane's own channel (see Scan), and the ADC chain through the
capture registers beside the lane, so every lane scan port sees a register of
the top beside its edge, like the functional ports.

Inside the lane, each core chain's input carried about 117 ps of hold
buffers with a minimum delay of zero, because the chain's first flop is
clocked 28 ps after the mean arrival at the fast corner. We give the core
chains' inputs a minimum delay of 50 ps, which the top's short wires must
meet, and the lane repairs no hold on them. Without the hold buffers a core
chain's input takes 95 to 105 ps inside the lane at the slow corner: the
port, up to 40 um of wire from the north edge to the chain's first flop,
setup, and that flop's capture edge, which comes early against the mean
because of the 5% derate. A core chain's output takes 130 to 150 ps inside
the lane, most of it the last flop's clock to output. The budgets below were
set while the scan wires still ran from the south edge, and give the outside
80% of the period on the core chains' inputs and 70% on their outputs. They
still hold, and with a register beside the lane the top now meets them with
a wide margin.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Clock
     - Maximum delay
     - Minimum delay
   * - ``cfg_*``, ``cm_corr`` in; ``sts_*``, ``cm_integ``, ``cm_eligible``,
       ``eq_data``, ``eq_valid`` out
     - ``core_clk``
     - 50%: 370.37 ps (``shift`` 2000 ps)
     - 0
   * - ``adc_data`` in
     - ``adc_clk``
     - 50%: 602.35 ps (``shift`` 2000 ps)
     - 0
   * - ``scan_in[2:0]``
     - ``core_clk``
     - 80%: 592.59 ps (``shift`` 3200 ps)
     - 50 ps
   * - ``scan_out[2:0]``
     - ``core_clk``
     - 70%: 518.52 ps (``shift`` 2800 ps)
     - 0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``adc_clk``
     - 70%: 843.29 ps (``shift`` 2800 ps)
     - 0

Apart from the core chains' inputs, the minimum delays are zero, so the top's
launch register must not change its output before the lane's mean clock edge. Where the two trees differ by more
than the launch register's fastest clock to output, the top repairs hold
against the lane's timing view. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs drive 4 fF, a register of the top and a short channel wire.

The raw resets and, in the layout flow, ``scan_en`` and ``test_mode`` carry
no budget. They are bounded to one core period (740.74 ps) at each level, from
the top's port to the lane's pin and from the pin to the lane's synchronizers
or registers. The two bounds add up to 1.48 ns. For a reset this is far inside
its minimum length of 16 cycles, and for the test controls it is within the
3.0 ns that a shift cycle leaves after the quarter taken outside the block.

The top is timed with the lane's own timing views, not with these budgets, so
a split that one level misses shows up in the top's sign-off.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The bench passes
every run, covers 99.2% of the lines and 99.0% of the branches at the top and
all three coverage bars at the lane, and catches 29 of 30 and 20 of 20 drawn
mutants. From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

Directed phases added to the bench since then (run S7) bring the top's
coverage to 100% of lines and branches with the RTL unchanged. The mutants
that still survive are listed with their reasons in ``doc/design_review.rst``.

Release 1.2 makes the first change after freeze. A lane that dropped out of
lock and locked again between two reads of ``LANE_STATUS`` left no trace, so
software could not tell that the lane's output had been disturbed. The
register bank now keeps a sticky ``lock_lost`` bit per lane, set when its copy
of the locked bit falls and cleared by software (``doc/interface.rst``, Lock
loss). The lane does not change, and the top's change stays inside the
register bank and its read path: eight flip-flops, the set and clear logic,
and one more leg of bit 3 of the read mux.

At revision A the base layers of release 1.1 are frozen, so the change is
made in the metal layers alone, on the spare cells (Spare cells below). The
frozen RTL, bench and flow stay as they are, so that make rebuilds release
1.1's routed database. ``eco/`` holds the change to the RTL and the bench as
a patch that make applies to a copy, and the layout script that maps the
change onto spare cells of that database. Revision B's ADC clock trees had to
be built to revision A's arrival (Clock trees above), which changes its base
layers, so revision B is laid out again from the copy's RTL. That netlist
also proves revision A's changed layout equal to the RTL.

