TROMSO-ASRC interface
=====================

This document gives what is seen at the ports and registers of the top
``asrc`` and of the lane partition ``asrc_lane``. The behaviour behind them
is in ``doc/plan.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``adcN_clk`` (N = 0 to 7)
     - in
     - 1
     - own
     - west
     - lane N recovered ADC clock, 830.08 MHz nominal
   * - ``adcN_data``
     - in
     - 192
     - ``adcN_clk``
     - west
     - lane N beat of 32 samples, sampled on every rising edge
   * - ``eqN_data``
     - out
     - 120
     - ``core_clk``
     - east
     - lane N output, 20 samples; zero while ``eqN_valid`` is low
   * - ``eqN_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - lane N output word valid
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.35 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - register clock, 675 MHz, rising with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core-domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI-domain reset, active low
   * - ``adcN_rst_n``
     - in
     - 1
     - async
     - north
     - lane N ADC-domain reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - north
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - holds every reset synchronizer's output released
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, out
     - 34
     - per chain
     - south
     - chain 4N to 4N + 2: lane N core domain; 4N + 3: lane N ADC domain,
       through the lane and then its capture registers; 32: top core domain;
       33: top AXI domain

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``adc_clk``
     - in
     - 1
     -
     - west
     - recovered ADC clock
   * - ``adc_data``
     - in
     - 192
     - ``adc_clk``
     - west
     - beat from the top's capture register
   * - ``eq_data``, ``eq_valid``
     - out
     - 120, 1
     - ``core_clk``
     - east
     - output word and valid, from the lane's output register
   * - ``core_clk``, ``core_rst_n``, ``adc_rst_n``
     - in
     - 1 each
     -
     - north
     - clock and raw resets; the lane synchronizes both resets
   * - ``cfg_enable``, ``cfg_loop_enable``
     - in
     - 1 each
     - ``core_clk``
     - north
     - lane settings, registered at the lane's input
   * - ``cfg_kp[4:0]``, ``cfg_ki[4:0]``
     - in
     - 5 each
     - ``core_clk``
     - north
     - loop gain shifts, already clamped by the bank
   * - ``cfg_setpoint[10:0]``
     - in
     - 11
     - ``core_clk``
     - north
     - occupancy setpoint in samples, already clamped by the bank
   * - ``cfg_ratio_nom[31:0]``
     - in
     - 32
     - ``core_clk``
     - north
     - nominal ratio R_nom
   * - ``sts_running``, ``sts_locked``, ``sts_adc_reset``
     - out
     - 1 each
     - ``core_clk``
     - north
     - state RUN, lock, core side sees the ADC side in reset
   * - ``sts_occupancy[12:0]``
     - out
     - 13
     - ``core_clk``
     - north
     - signed occupancy ``occ`` in samples
   * - ``sts_ratio[31:0]``
     - out
     - 32
     - ``core_clk``
     - north
     - ratio word R
   * - ``sts_slip_count[15:0]``
     - out
     - 16
     - ``core_clk``
     - north
     - slips since the lane's core reset, saturating
   * - ``cm_integ[27:0]``, ``cm_eligible``
     - out
     - 28, 1
     - ``core_clk``
     - north
     - integral I and tracker eligibility
   * - ``cm_corr[27:0]``
     - in
     - 28
     - ``core_clk``
     - north
     - common-mode correction, registered at the lane's input
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - per chain
     - north
     - chains 0 to 2 core domain, chain 3 ADC domain

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read as zero and ignore writes. A write honours ``s_axi_wstrb`` byte by byte.
Fields marked "clamped" take the nearest value of their range when a value
outside it is written, and read back the clamped value. A field is clamped
after the strobed bytes have been merged into it, so a write of one byte of
the setpoint is clamped together with the byte that it leaves.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x41535243
   * - 0x004
     - ``CM_CTRL``
     - RW
     - [0] ``enable`` (0); [11:8] ``cm_shift``, clamped to 7 to 12 (8)
   * - 0x008
     - ``CM_CORR``
     - RO
     - [31:0] cm_corr, sign-extended
   * - 0x00C
     - ``SUMMARY``
     - RO
     - [7:0] lane running; [15:8] lane locked; [23:16] lane ADC reset seen
   * - 0x100 + 0x20 N
     - ``LANE_CTRL``
     - RW
     - [0] ``enable`` (0); [1] ``loop_enable`` (1); [12:8] ``kp``, clamped to
       17 to 21 (19); [20:16] ``ki``, clamped to 4 to 9 (9)
   * - 0x104 + 0x20 N
     - ``LANE_SETPOINT``
     - RW
     - [10:0] setpoint in samples, clamped to 256 to 1,792 (1,024)
   * - 0x108 + 0x20 N
     - ``LANE_RATIO_NOM``
     - RW
     - [31:0] R_nom (0x7DED097B)
   * - 0x10C + 0x20 N
     - ``LANE_STATUS``
     - RO, bit 3 W1C
     - [0] running; [1] locked; [2] ADC reset seen; [3] ``lock_lost`` (0);
       [28:16] occupancy, signed
   * - 0x110 + 0x20 N
     - ``LANE_RATIO``
     - RO
     - [31:0] R
   * - 0x114 + 0x20 N
     - ``LANE_INTEGRAL``
     - RO
     - [31:0] I, sign-extended
   * - 0x118 + 0x20 N
     - ``LANE_SLIPS``
     - RO
     - [15:0] slip count

Any other address answers ``SLVERR`` (2'b10), writes nothing and reads zero.
Every mapped address answers ``OKAY``, including a write to a read-only
register, which changes nothing.

Lock loss
---------

``LANE_STATUS[3]`` (``lock_lost``) tells software that lane N has dropped out
of lock since the bit was last cleared, even if the lane has locked again
since. It is set on the ``axi_clk`` edge at which the bank's copy of the
lane's locked bit falls from 1 to 0, which is the edge at which a read would
first return locked at 0. It stays set until a write to that lane's
``LANE_STATUS`` with bit 3 at 1 and ``s_axi_wstrb[0]`` high reaches the bank.
A write with bit 3 at 0, or with ``s_axi_wstrb[0]`` low, leaves it as it is.
Every other bit of ``LANE_STATUS`` stays read-only, and the write answers
``OKAY``. The bit was added in release 1.2.

The bit follows the bank's copy, not the lane's port, so it is set by every
fall of the copy, whatever the cause: a loop that loses lock, a setpoint or
ratio write that moves the error out of the lock band, ``LANE_CTRL.enable``
cleared, or a reset that sends the lane to OFF. The copy samples the status on
``axi_clk`` edges only, so a lock that lasts a single core cycle between two
of them is never seen and leaves no trace, as it leaves none in the locked
bit. After scan test the bit holds an arbitrary value until ``axi_rst_n`` has
been asserted. Where requests and resets meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The copy falls on the edge at which a clearing write reaches the bank
     - The bit stays set. A fall is never lost to a clear.
   * - A clearing write and a read of the same ``LANE_STATUS`` accepted on
       the same edge
     - The write goes first. The read reaches the bank 12 edges after the
       write's response is taken, which is 24 edges after the write with
       ``s_axi_bready`` high. It returns bit 3 at 1 if the copy fell on the
       write's edge or on a later edge before the read's.
   * - A read reaches the bank on the edge at which the copy falls
     - The read returns locked at 1 and bit 3 as it was. The next read
       returns locked at 0 and bit 3 at 1. Between a fall and the next clear
       or AXI reset, no read returns locked at 0 with bit 3 at 0.
   * - ``axi_rst_n`` asserted
     - The bit is cleared at the first ``axi_clk`` edge after the bank's
       synchronized reset has gone low, and held at 0 while it is low. A
       fall while the bank is in reset is not recorded. The bank's reset is
       released at the second ``axi_clk`` edge at which ``axi_rst_n`` is
       high, and a fall can set the bit from that edge on.
   * - First access after the release of ``axi_rst_n``
     - Reads 0, unless the copy has fallen since the bank left reset. A
       clearing write in that cycle is accepted and clears as usual.
   * - ``core_rst_n`` asserted
     - Every lane goes to OFF, so the bit is set for every lane that was
       locked, once the reset has passed the status pipeline. It stays set
       after the release and the next lock, until it is cleared. Lanes that
       were not locked keep their bit.
   * - First access after the release of ``core_rst_n``
     - The bank was not reset, so the access behaves as in normal operation.
       A lane that was locked when the reset came reads bit 3 at 1.
   * - ``core_rst_n`` and ``axi_rst_n`` together
     - The bit is 0 after the release of ``axi_rst_n`` if the copy fell
       while the bank was in reset, and 1 if the bank left reset while the
       copy still held a lock that then fell. Because ``axi_rst_n`` also
       clears ``LANE_CTRL.enable``, every lane leaves lock within a few
       edges of its assertion, so with resets of the minimum length the bit
       reads 0.
   * - ``adcN_rst_n`` asserted on a locked lane, or ``LANE_CTRL.enable``
       cleared on a locked lane
     - The lane goes to OFF and its bit is set. Other lanes keep theirs.

Access rules
------------

- The slave handles one request at a time, and requests are served in the
  order accepted. A write is accepted on the edge of the later of its address
  and data handshakes, and a read and a write accepted on the same edge are
  served write first. A read presented together with a write is therefore
  served first when the slave takes the read on an earlier edge, for example
  while a held write keeps ``s_axi_awready`` or ``s_axi_wready`` low.
- A read returns the status as the bank held it a few core cycles before; the
  delay is fixed (Latencies below).
- A write to a lane's settings while that lane or the core domain is in reset
  is accepted and stored. The lane uses the stored value once it leaves reset.
- While ``axi_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low; they fall
  as soon as the reset is asserted, without waiting for a clock edge. A request
  presented in the first ``axi_clk`` cycle after the release is accepted in
  that cycle or later, and completes normally.
- While ``core_rst_n`` is low the AXI side keeps working, and status reads
  show every lane in OFF (``doc/plan.rst``, Resets) once the reset has passed
  the status pipeline.
- In the buffer, a read and a write never address one row in the same cycle
  while a lane runs (``doc/plan.rst``, Start and slip). While a lane is not
  running its reads are not used.

Latencies
---------

All in rising edges of ``core_clk``, which also carries every ``axi_clk`` edge.
The top's figures are for four register stages each way in the request and
response link (S = 4). An idle slave is one with no request outstanding. A
request accepted while another is outstanding runs as if accepted on the edge
at which the response of the request served before it is taken.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - Lane: ``cfg_*`` and ``cm_corr`` at the lane's ports to its input
       registers, which the lane's logic uses in the next cycle
     - 1
   * - Lane: ``cm_corr`` at the lane's port to its ``sum`` register
     - 2
   * - Lane: ``wr_gray`` to R (``ws1``, ``ws2``, W, err, P, sum, R), and to
       R27 and S
     - 7, and 8
   * - Lane: beat issued in a RUN cycle to ``eq_valid`` and ``eq_data`` (high
       in the seventh cycle after the issue cycle)
     - 7
   * - Lane: state, I, occ and R to ``sts_running``, ``cm_integ``,
       ``sts_occupancy`` and ``sts_ratio``, and state and the ``loop_enable``
       input register to ``cm_eligible`` (copies loaded on the same edge)
     - 0
   * - Lane: ``core_rst_n`` asserted to state OFF, and ``sts_running``,
       ``sts_locked`` and ``cm_eligible`` low
     - first edge at which ``core_rst_n`` is low
   * - Lane: ``core_rst_n`` released to the lane's release (first cycle in
       which ``go`` can be high)
     - 2
   * - Lane: ``adc_rst_n`` asserted to ``sts_adc_reset`` high and ``go`` low
     - none (asynchronous)
   * - Lane: ``adc_rst_n`` released to ``sts_adc_reset`` low
     - 2
   * - Lane: ``sts_adc_reset`` low to ``go`` high (state WAIT one edge later)
     - 4
   * - Lane: ``adc_rst_n`` released to the write side's release (first write,
       to row 0, on the next ``adc_clk`` edge)
     - 2 ``adc_clk`` edges
   * - Top: write, last of the address and data handshakes to the bank
       register taking the value (idle slave)
     - 12 (2S + 4)
   * - Top: write, the bank register taking the value to ``s_axi_bvalid``
       rising
     - 10 (2S + 2)
   * - Top: write, the lane's cfg input register first holding the new value
       to ``s_axi_bvalid`` rising (the channel register holds it one edge
       earlier still)
     - 8 (2S)
   * - Top: ``CM_CTRL`` write, the bank register to the tracker's settings
       register, and a cleared enable to ``cm_corr`` zero in the tracker and at
       the lanes' ``cm_corr`` ports
     - 1, 2 and 3
   * - Top: a lane status output changing on edge e to the bank's copy
     - first ``axi_clk`` edge at or after e + 2
   * - Top: the lane's ``sts_locked`` falling on edge e to ``lock_lost``
       set, on the same edge as the copy, where the copy held it high
     - first ``axi_clk`` edge at or after e + 2
   * - Top: clearing write, last of the address and data handshakes to
       ``lock_lost`` cleared (idle slave)
     - 12 (2S + 4)
   * - Top: read, ``s_axi_arready`` handshake on edge a to ``s_axi_rvalid``
       rising (idle slave)
     - 22 (4S + 6)
   * - Top: read accepted on edge a, the edge after which the returned value
       stood at the lane status ports, at the lanes' ``cm_corr`` ports, and in
       the bank's settings
     - a + 8 (2S), a + 10 and a + 10
   * - Top: tracker sample edges, where the decimation counter steps from 0 to
       1, with edge 1 the first edge at which ``core_rst_n`` is high
     - 3 + 64m
   * - Top: sample on edge s, edge after which the sampled ``cm_integ`` and
       ``cm_eligible`` stood at the lane ports (the channel register and the
       sample register lie between)
     - s - 2
   * - Top: sample edge to the new value in the tracker's ``cm_corr`` register
       and at the lanes' ``cm_corr`` ports, using ``cm_shift`` as the bank held
       it after edge s + 17. The update applies if the tracker is enabled at
       edge s + 20 (the bank's ``enable`` after edge s + 18), whatever it was
       at the sample edge. A cleared enable zeroes the register on every edge.
     - 20 and 21
   * - Top: lane ``eq_valid`` and ``eq_data`` to ``eqN_valid`` and
       ``eqN_data`` (launch register)
     - 1
   * - Top: ``axi_rst_n`` asserted to ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low
     - none (asynchronous)
   * - Top: ``axi_rst_n`` released to the three ready outputs high
     - after the third ``axi_clk`` edge at which ``axi_rst_n`` is high
   * - Top: ``core_rst_n`` asserted to ``eqN_valid`` and ``eqN_data`` zero and
       the tracker cleared
     - first edge at which ``core_rst_n`` is low
