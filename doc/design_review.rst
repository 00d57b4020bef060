Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was corrected before the specification was written. A second set of
cases came later from a reading of the plan against the requirements.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the AXI clock divided inside the block, a divider that leaves
       reset on the other core edge puts the hub's launch and our capture one
       core cycle apart: 740.74 - 800 - 22 = -81 ps.
     - high
     - ``axi_clk`` enters on its own north port from the chip's divider; the
       SDC puts its edges on ``core_clk``'s. The block has no divider.
     - Sign-off timing of the AXI ports against ``axi_clk`` in both modes
       (met, run S4); the testbench drives ``axi_clk`` rising with
       ``core_clk``.
   * - R2
     - The slip band ignored the read-ahead and the synchronized pointer's
       age, so a prefetch could meet a write at the empty end and the writer
       could overwrite a row before it is read at the full end.
     - high
     - The band is measured from the furthest row requested and allows
       2.7 ns of pointer age: a lane runs only while 4 <= W - rn <= 60 rows
       (``doc/plan.rst``, Start and slip).
     - Testbench runs ``slip_full`` and ``slip_empty``; the bench assertion
       that no read row equals the row being written.
   * - R3
     - An ADC reset alone was seen by the core only through the occupancy
       band; a half-changed pointer could restart the lane on stale rows
       with valid high.
     - high
     - The lane synchronizes its ADC reset state into the core domain; while
       it is set the lane is OFF, ignores the pointer and leaves the tracker,
       and it restarts four cycles after the release.
     - Testbench run ``adc_reset``.
   * - R4
     - An internal divider stopped or ran at core rate during a core reset,
       so a registered read response could repeat and the phase after
       release was random.
     - high
     - As R1: the AXI domain has its own clock and reset.
     - Testbench runs ``core_reset`` and ``axi_reset``, each with an access in
       the first cycle after release.
   * - R5
     - M5 straps only over the macros left a 167 um run of rails that drops
       about 13% of the supply.
     - high
     - M5 straps at about 10 um pitch across the whole lane, which are also
       its power pins.
     - Sign-off ``ir`` at the lane (0.56% against 1.0%, run S3) and at the
       top (1.17% against 2.0%, run S2).
   * - R6
     - The common-mode path into each lane's ratio is 12 or more cycles long,
       against the 8-cycle limit.
     - medium
     - The limit holds on the lane's own occupancy-to-ratio path (seven
       cycles). The tracker takes the integral terms and forms a slower outer
       loop whose latency and stability are stated in the specification.
     - The bench's cycle-exact model with the seven-cycle loop;
       ``model/loop.py``; testbench run ``tracker``.
   * - R7
     - ``TAPS`` chosen for cell count could add taps only for size.
     - medium
     - No change: a tap is function (interpolation accuracy), and the model
       reports the error of the value chosen.
     - Trial synthesis record in ``runs/``; ``model/loop.py``.
   * - R8
     - ASAP7 has no scan flop with an asynchronous reset.
     - low
     - Only the reset synchronizers stay off the chains; ``test_mode``
       releases their outputs.
     - Scan shift simulation of every chain (``make lane-scan top-scan``);
       four-state reset check (``make reset-check``).
   * - R9
     - A synchronized reset released in the north band was used across the
       die, so regions left reset on different cycles.
     - low
     - Each region of the top synchronizes its own resets.
     - Testbench runs ``reset_sweep`` (three seeds) and ``core_reset``.
   * - R10
     - The throughput figure measured the stimulus.
     - low
     - The workload runs the ADC clocks at offsets from 0 to +600 ppm, prints
       each lane's output rate and locked ratio, and compares every output
       sample with the model.
     - Testbench run ``workload`` and the goal on ``bench_lane_msps``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The ``core_clk`` and ``axi_clk`` ports had no skew limit. With
       ``axi_clk`` 30 ps late, a status path repaired to 5 ps of hold slack
       fails by 17 ps, and the block still signs off.
     - high
     - The integration notes give a maximum skew of 20 ps between the two
       ports, and the SDC adds it to the setup and hold uncertainty between
       the two clocks, in both directions and at both corners.
     - Sign-off timing of the paths between ``core_clk`` and ``axi_clk``
       (met, run S4).
   * - S2
     - Recentering after an empty-end slip sent already delivered samples
       again with valid high, and a stopped ADC clock repeated them forever.
     - high
     - At the empty end the lane keeps its read row, moves two rows on, holds
       valid low and leaves the tracker until new writes bring the buffer to
       the setpoint. Only the full end jumps to the setpoint.
     - Testbench run ``slip_empty``.
   * - S3
     - A writable proportional gain could make the common-mode loop unstable
       (it needs 20 kp > kc) while each lane stays stable.
     - medium
     - The register bank clamps kp to 17..21, ki to 4..9 and the tracker's
       shift to 7..12, which keeps kc at most a tenth of 20 kp.
     - ``model/loop.py`` at the corners of the ranges; testbench run
       ``registers`` (clamps).

Release 1.2 review
------------------

We worked the sticky ``lock_lost`` bit of release 1.2 through the Lock loss
section of ``doc/interface.rst`` and the patch to the register bank, cycle by
cycle. These cases hold:

- each of ``axi_rst_n``, ``core_rst_n``, ``adcN_rst_n`` and a cleared
  ``LANE_CTRL.enable`` in mid-traffic, the two domain resets together, and
  an access in the first cycle after each release
- a fall and a clearing write on one edge, where the set wins
- a read that reaches the bank on the edge of a fall, which returns the old
  locked bit and the old ``lock_lost`` together
- a fall and a new lock between two ``axi_clk`` edges, which cannot happen
  because a lane needs 1,024 cycles to lock again
- writes with bit 3 or ``s_axi_wstrb[0]`` low, reads, and unaligned or
  unmapped addresses, none of which clears the bit

The spare figures below come from the spare records and the layouts of the
release 1.1 rebuild after clock tree synthesis, where no cell moves any more.
Distances are measured in a straight line to the nearest ``copy_locked``
register unless stated. The bench figures come from the simulator on a
patched copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The bench's register model still reads ``LANE_STATUS[3]`` as zero,
       and there is no bench patch in ``eco/``, so release 1.2 runs the
       frozen bench on the patched RTL. Run ``adc_reset`` locks every lane,
       holds one lane's ADC reset and fails with "status read of 0x10c
       returned 0x0000000c, expected 0x00000004". The nine other runs that we
       repeated pass (``reset_sweep`` with seed 1 only), but none of them
       writes ``LANE_STATUS``. The clear, a clear with ``s_axi_wstrb[0]``
       low and a clear on the edge of a fall are never exercised.
     - high
     - A bench patch gives the model the bit. It is set on the fall of the
       model's own copy of locked, cleared by a write with bit 3 and
       ``s_axi_wstrb[0]`` high, and cleared by the AXI reset. Clearing writes
       with and without the strobe, and one timed onto a fall, go into
       existing runs, because the bench already holds its limit of 12 runs.
     - ``eco/bench.patch``: the bench model keeps the bit, and runs
       ``core_reset``, ``axi_reset``, ``adc_reset``, ``registers``,
       ``reset_sweep`` and ``tracker`` check it. ``make bank-lock-lost``
       (``tests/cases/asrc_register_bank_tb.sv``) drives the bank edge by
       edge. On the 1.1 RTL four runs and the unit test fail
       (``runs/2026-12-27-lock-lost-tests.rst``).
   * - L2
     - We estimate the change at 8 flip-flops and 46 gates. Each lane takes
       a NOR2 for the fall, an AOI21 for the held value and its clear, an
       OAI21 for the next value and an inverter for the flip-flop's inverted
       output. The clear decode takes two NAND2 and a NOR2, the read leg four
       AOI22, three NAND2, two NOR2 and an OAI21, and the reset one more
       inverter. A group offers at most eight two-input gates besides its
       inverters, so the 37 such gates need at least five groups. Within
       60 um revision A has two groups (``spare_27`` at 9 um and
       ``spare_13`` at 43 um, so 6 flip-flops and 16 gates) and revision B
       four (12 flip-flops and 32 gates). Within 120 um A has 10 groups and
       B 11, so the change fits only by taking every south group and the
       channel 0 groups across lane 0. Once the eight nearest spare
       flip-flops are used, a register of the bank lies 79.7 um (A) and
       73.0 um (B) from the nearest free one, measured as the spare check
       measures, against the reach of 56 um.
     - medium
     - Release 1.2 takes spares up to 120 um away and records this gap by
       kind, count and distance in its run record. The changed layout's
       timing must show that the longer nets close. The next change of the
       base layers gives the south region enough groups beside the status
       copy registers for a change of this size, about six groups within
       30 um, and restores the reach there.
     - The change took 98 spares in 8 groups at each revision, up to 97 um
       from the bank's status registers, recorded in
       ``runs/2026-12-27-release-1.2-eco.rst``. Revision B's metal-only
       change now runs only at commit 8262958, since revision B is laid out
       from release 1.2's RTL. The first mappings broke the
       slew limit on up to 35 pins; only lanes written in pairs to fit one
       group, and inverters as taps, brought every net under it. The
       furthest register from a free spare flip-flop stays 50.4 um, because
       the flops taken were not the ones that set the reach.
   * - L3
     - ``make top-spares`` and ``top-b-spares`` require every spare input
       on its tie net, no spare output driving a net and no spare on a clock
       net. The changed layout breaks all three for about 54 cells by
       design, so the check fails as written, and the plan does not say what
       it checks after a change. Flat timing and the clock figures exempt
       every ``spare_NN_flopN`` clock pin by name, so a ``lock_lost``
       flip-flop whose clock was left on its tie passes both unseen.
     - medium
     - The mapping writes the list of spares that it used. The spare check
       reads it, holds the unused cells to the present rules, requires the
       used ones to be off their tie with each flip-flop on an ``axi_clk``
       leaf, and prints the reach over the free flip-flops as a figure.
       Flat timing and the clock figures exempt only unused spares.
     - Done as proposed: ``make top-eco-spares`` and, at commit 8262958,
       ``top-b-eco-spares`` read the change's edits (``check_spares.py --used``), and fail on a
       layout wired other than its edits. Flat timing and the clock figures
       exempt only spare flip-flops whose clock is still on a tie net.
       ``make top-eco-equiv`` also proves the changed tops equal to the
       patched RTL.
   * - L4
     - ``locked`` can be high for a single core cycle, when a slip or an ADC
       or core reset breaks the cycle after the 1,024th good one. If the
       channel register then holds it high only between two ``axi_clk``
       edges, the copy never rises and ``lock_lost`` stays 0. The Latencies
       row for ``sts_locked`` falling on edge e promises a set for every such
       fall, so a check written from it fails at half of the phases.
     - low
     - No change to the logic, because no read could have returned locked at
       1 either. The Latencies row applies to a fall that the copy saw high,
       and the Lock loss section states that a lock held for one core cycle
       can leave no trace.
     - The Lock loss section says so. No test drives a one-cycle lock,
       which the bank's unit test cannot express at core rate; open.
   * - L5
     - Two statements of the Lock loss section fail. "No read returns locked
       at 0 with bit 3 at 0 after a fall" is false once software clears the
       bit while the lane is still out of lock, or after an AXI reset. The
       list of causes names "a setpoint or ratio written while the lane is
       locked", but a setpoint moved by less than 64 samples minus the
       present error, or a small change of R_nom, keeps the lane locked and
       the bit at 0.
     - low
     - The first reads "between a fall and the next clear or AXI reset". The
       second says that such writes set the bit only where they break lock.
     - Both statements corrected. ``make bank-lock-lost`` reads after a
       clear and after a reset.
   * - L6
     - The Scan section points to a section on the scan loss of release 1.2
       that does not exist, so the loss is stated nowhere. The eight spare
       flip-flops can be neither loaded nor observed, so no pattern tests
       the change's gates, and ``lock_lost`` is unknown in every capture.
       It reaches ``response_data[3]`` on the AXI chain in every pattern
       that decodes a lane status read. After scan test the bits hold what
       the shift left until an AXI reset.
     - low
     - Add the section. It lists the eight flip-flops and the change's gates
       as untested by scan, has the pattern generator treat the flip-flops
       as unknown sources and mask ``response_data[3]`` where they reach it,
       and requires an AXI reset after scan test before the bits are read.
     - The section is in ``doc/plan.rst`` (Scan loss in release 1.2).
       ``make top-eco-scan`` shifts all 34 chains of the changed top of
       revision A (``top-b-eco-scan`` did so at revision B at commit
       8262958). No fault count was run: every fault on the change's 79
       cells and 243 wired pins is counted as untested. Revision B, laid out
       from release 1.2's RTL, has the eight flip-flops on the AXI chain.
   * - L7
     - The plan joins each new flip-flop's clock to the leaf that clocks the
       same lane's status copy, so that it shares the copy's clock arrival.
       At revision A the copies hang on ``clknet_leaf_28_axi_clk`` (lanes
       0, 1, 2, 3 and 6) and ``clknet_leaf_25_axi_clk`` (lanes 4, 5 and 7),
       each with 20 sinks within a 14.4 um half-perimeter. Only the three
       flip-flops of ``spare_27`` lie beside them, and the other five lie 43
       to 67 um away (two at revision B). Such a leaf grows several times,
       the new flip-flop's clock lags the copy's, and the registers already
       on the leaf move too, among them status copies whose hold toward the
       core domain was repaired (S1).
     - low
     - Each new flip-flop takes the nearest ``axi_clk`` leaf whose clock
       arrives no earlier than at its copy, one to a leaf. ``make
       top-eco-timing`` gives the leaves' load and slew before and after.
     - The whole sign-off of each changed layout, its timing and clock
       checks included, gave SIGNOFF PASS. S27 at revision A has setup slack
       +43.4 ps and hold slack +23.0 ps, and S28 at revision B (commit
       8262958) +18.5 ps and +24.2 ps (``runs/runs.rst``). Revision B's new
       layout has no such leaves; S31 signs it off. ``make top-eco-timing`` gives the most
       grown leaf at A as 14.4 to 25.0 fF, with its worst sink slew 34.0 to
       60.7 ps at SS (``runs/2026-12-27-release-1.2-eco.rst``).

Mutation survivors
------------------

The mutants below survive every run of the bench. M1 and M4 are argued
equivalent from the RTL, because no port shows them; M4 changes a register's
value, so a unit test that reads the register kills it. No run that fits the
bench's time reaches M2 and M3, so each has a directed test of its own
outside the bench.

M5 to M11 survived sign-off's mutation check drawn with seeds 1, 2 and 3 on
the release 1.2 sources, in logic that release 1.2 did not change. Each has a
directed unit test in the simulator. We ran each test on the committed RTL,
where it passes, and on a copy of the RTL with its mutant, where it fails.
The directed tests of M2 to M11 are steps of ``scripts/check.sh``, which CI
runs, and own checks of ``make signoff``. They run on the RTL, and none was
run on a netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Mutant
     - Severity
     - Reason
     - Covered by
   * - M1
     - ``asrc_lane_read.sv``, address of the buffer read: bit 1 of
       ``STATE_PRIME`` inverted in the second compare, so it tests for
       ``STATE_OFF`` (top's mutation check, lane 3).
     - none
     - Equivalent. On the edge into PRIME the mutant registers row rn + 2
       instead of rn - 1 for the first PRIME read, and on an edge into OFF it
       registers rn - 1 for a read that ``read_enable`` leaves off, because
       OFF has neither ``prime`` nor ``beat``. The first PRIME read reaches
       ``next_row`` two edges later and ``current_row`` one edge after that,
       and the last PRIME cycle loads zero into ``previous_row`` instead of
       shifting it on, so RUN starts with zero, rn and rn + 1 in the window.
       The coarse shift loads only for a beat, and the last beat before a
       slip has left the window before the read returns. The register file's
       output is therefore never used.
     - Every run of the bench passes with the mutant in place.
   * - M2
     - ``asrc_lane_read.sv``, a bit of ``16'hFFFF`` in the slip count's
       saturation.
     - low
     - Out of the bench's reach. Within the ADC clock range the lane slips
       no faster than about once every 26 core cycles (measured at +600 ppm
       with R at R_MIN), so the count needs 1.72 million cycles to reach its
       limit, against about 28,000 in the longest bench run. The bench does
       not reach inside the design to preset the count.
     - ``make slip-saturation`` (``tests/cases/asrc_lane_slip_tb.sv``): the
       lane alone at +600 ppm with R at R_MIN slips 69,631 times, and the
       count steps by one per slip, reaches 0xFFFF at slip 65,535 and holds.
       Each of the 16 bits inverted in a copy of the RTL fails it where its
       count stops (bit 15 at slip 32,768, bit 0 at slip 65,535).
       ``slip_full`` and ``slip_empty`` still compare every ``LANE_SLIPS``
       read with the model. Runs in ``runs/2026-12-26-mutant-tests.rst``.
   * - M3
     - ``asrc_cm_tracker.sv``, bit 0 of either saturation threshold, and bits
       1 to 16 of the lower threshold ``-29'sd134217728``.
     - low
     - Bit 0 is equivalent: it moves only the value equal to the limit,
       which saturates to itself. The bench can hold an integral only at one
       of its limits, so its smallest step up from -2^27 is 4,680 and bits 1
       to 16 of the lower threshold are out of its reach. The tracker's own
       test drives the integrals directly.
     - ``make tracker-saturation`` (``tests/cases/asrc_cm_tracker_tb.sv``):
       the tracker alone steps cm_corr onto each limit from 2^k + 1, 2^k,
       2^k - 1 and 1 inside it (k = 1 to 16) and past it, and compares
       cm_corr with the update rule in every cycle. In a copy of the RTL
       every bit from 1 to 28 of either threshold fails it, and bit 0 of
       each passes. ``tracker`` still compares every ``CM_CORR`` read with
       the model. Runs in ``runs/2026-12-26-mutant-tests.rst``.
   * - M4
     - ``asrc_lane_slot.sv``, the Booth recoder's negate bit: ``code[1] &&
       code[0]`` stuck at 0 in ``!(code[1] && code[0])``, so the digit of
       bits 111 (zero) is held with negate set (lane's mutation check,
       ``g_slot[4]``, release run of 1.1).
     - none
     - Equivalent at the ports. A negated zero digit has no magnitude, so its
       partial product is the sign-extended all-ones word shifted by 2k, that
       is -4^k, and the Booth correction adds 4^k back: the product is equal
       modulo 2^14. The tap register holds a different word, which only scan
       capture shows, and every run of the bench passes with the mutant.
     - ``make slot-booth`` (``tests/cases/asrc_lane_slot_tb.sv``): one slot
       alone, every sample at every tap under each select, compares the tap
       register's digits with the radix-4 table and the result with the
       rounded, saturated sum. With the mutant in a copy of the RTL, 10,377
       of 89,334 digits differ and none of the 4,961 results, so it fails.
       Runs in ``runs/2026-12-26-booth-mutant.rst``.
   * - M5
     - ``asrc_axi_slave.sv`` line 79, ``s_axi_rready`` stuck at 1 in
       ``read_response_done``, so the slave counts a read response as taken
       while it is still offered.
     - medium
     - The bench holds ``s_axi_rready`` and ``s_axi_bready`` high in every
       run, so no response ever waits and the AXI rules under back-pressure
       were never checked.
     - ``make axi-backpressure`` (``tests/cases/asrc_axi_slave_tb.sv``): the
       slave alone with random back-pressure on both response channels and
       a model of the link and the bank answering after 1 to 12 edges. It
       checks that a response holds until its handshake, one response per
       request, the order of acceptance with a tie to the write, the data,
       and that no request reaches the link while a response waits. The
       committed RTL passes 3,000 writes and 3,000 reads (1,218 write and
       1,205 read responses held back). With the mutant a new request
       reaches the link while a read response waits, 8,597 errors.
   * - M6
     - ``asrc_axi_slave.sv`` line 224, ``read_response_valid &
       ~s_axi_rready`` stuck at 0, so ``s_axi_rvalid`` is a one-cycle pulse.
     - medium
     - As M5.
     - ``make axi-backpressure``: with the mutant ``s_axi_rvalid`` falls
       without a handshake at the first held read, and the slave then waits
       for ever, after 16 writes and 17 reads.
   * - M7
     - ``asrc_register_bank.sv`` line 131, ``write`` inverted in
       ``cm_ctrl_write``.
     - low
     - The link holds the last request between requests and through an AXI
       reset, and a read carries strobe 0. The mutant therefore takes a
       ``CM_CTRL`` write one edge late, on the idle edge after it, which
       the AXI ports cannot show. It also takes that write again after an
       AXI reset if it was the last request, so ``CM_CTRL`` then reads the
       old value instead of its reset value. No bench run resets with a
       ``CM_CTRL`` write as the last request.
     - ``make bank-cm-ctrl`` (``tests/cases/asrc_register_bank_cm_ctrl_tb.sv``):
       the bank alone, its request inputs held as the link holds them, with
       2,054 writes to ``CM_CTRL`` under every strobe pattern and
       ``cm_shift`` value, 2,038 reads of it (half of them carrying data and
       strobes), 1,947 requests to other addresses, and 40 AXI resets with a
       ``CM_CTRL`` request held. ``CM_CTRL`` is compared after every edge.
       The committed bank passes, and so does release 1.2's. With the mutant
       it fails at the edge of the first write, 11,859 errors. It also fails
       with reads of strobe 0 alone, as the slave sends them.
   * - M8
     - ``asrc_lane_settings.sv`` line 37, ``setting_in[33]`` inverted in the
       compare that loads the settings register. A change of
       ``cfg_setpoint[1]`` alone never loads.
     - low
     - The mutant needs a setting that changes in bit 1 of the setpoint
       and in no other bit. Its survival shows that no bench run makes such
       a change with a checked effect.
     - ``make lane-settings`` (``tests/cases/asrc_lane_settings_tb.sv``):
       the settings unit alone. From backgrounds of zeros, ones and six
       random words, each of the 55 setting bits and 28 ``cm_corr`` bits
       changes alone in both directions, then 4,000 random changes follow.
       The outputs are compared after every edge (10,653 edges). The
       committed RTL passes. With the mutant it fails, 82 errors.
   * - M9
     - ``asrc_lane_settings.sv`` line 56, ``correction[13]`` stuck at 1 in
       the compare that loads the correction register. A change of
       ``cm_corr[13]`` alone from 0 to 1 never loads.
     - low
     - As M8, for ``cm_corr``. The tracker's steps also change lower bits.
     - ``make lane-settings``: with the mutant it fails, 112 errors.
   * - M10
     - ``asrc_lane_loop.sv`` line 134, ``ratio_sum[3]`` stuck at 1 (top's
       mutation check, lane 5).
     - low
     - S and the slot multiples use R[31:4], and the clamp leaves R[31:4]
       as it would be, so no output sample changes. Only R[3:0] at
       ``sts_ratio`` (``LANE_RATIO``) shows it. With R_nom at its reset
       value bit 3 of the sum is 1 unless ``cm_corr`` or a written R_nom
       clears it. We did not trace which bench read comes nearest.
     - ``make loop-ratio`` (``tests/cases/asrc_lane_loop_tb.sv``): the loop
       alone for 40,000 edges, comparing R, its copies and S with the
       clamped sum after every edge, with every bit of the sum taking both
       values inside the clamp range. The committed RTL passes. With the
       mutant it fails at every edge with bit 3 low, 13,163 errors, and the
       loop's own latency assertion fails too.
   * - M11
     - ``asrc_reset_sync.sv`` line 14, ``sync_second`` never reset
       (top's mutation check, ``u_lane0.u_adc_reset_sync``), so lane 0's
       write side stays out of reset during an ADC reset.
     - low
     - Not visible at the ports in a two-state simulation, by reasoning.
       The core side sees the ADC reset through its own synchronizer
       (``u_adc_state_sync``), goes to OFF and lets ``rn`` follow W. So a
       write pointer that keeps counting restarts the lane on the same beats
       as one that returns to zero. In four states the mutant leaves
       ``sync_second`` unknown through the first reset. We did not run
       ``make reset-check`` with it, nor prove the equivalence.
     - ``make reset-sync`` (``tests/cases/asrc_reset_sync_tb.sv``): one
       synchronizer alone, with 2,000 resets asserted at whole-percent
       points of the period, some shorter than a period, and periods of
       ``test_mode``. The output is checked after every change. The
       committed RTL passes. With the mutant in the module it fails, 32,751
       errors. The test does not cover the lane's write pointer, whose
       return to zero no port shows. Open at the lane level.
