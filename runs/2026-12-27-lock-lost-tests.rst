Tests of the lock_lost bit
==========================

Release 1.2's bench change (``eco/bench.patch``) gives the bench's register
model the ``lock_lost`` bit and checks it inside the existing twelve runs,
because the bench already holds the limit of twelve. The model keeps its own
copy of each lane's locked bit, taken on every ``axi_clk`` edge from the lane
port two core edges earlier, sets the bit when that copy falls (a fall wins
over a clear on the same edge), clears it on the AXI reset and on a
``LANE_STATUS`` write with bit 3 and ``s_axi_wstrb[0]`` high. Every
``LANE_STATUS`` read that the bench already compares now compares bit 3 too.

Directed checks, by run:

- ``core_reset``: lanes 0 to 3 locked and lane 7 thrown out of lock by
  clearing ``LANE_CTRL.enable`` before a core reset in mid-traffic. The first
  read after the release, lanes 0 to 3 and 7 set and lanes 4 to 6 not, the
  bit kept through the next lock and then cleared, a read beside a clearing
  write, and both resets together on locked lanes.
- ``axi_reset``: lane 2 thrown out of lock by ``LANE_SETPOINT`` and lane 5 by
  ``LANE_RATIO_NOM``, both read as set, then the AXI reset clears every bit,
  with a clearing write and an ``ID`` read in the first cycle after the
  release.
- ``adc_reset``: only the lane whose ADC reset was held is set. A write with
  bit 3 at 0, one with ``s_axi_wstrb[0]`` low and a write of zero leave the
  bit, and ``wstrb`` 0001 clears it. ADC resets timed 7 to 11 edges after a
  read or a clearing write give a read on the edge of the fall and clears on
  and after the edge of the fall. Clearing one lane leaves the others.
- ``registers``: ``LANE_STATUS`` writes answer OKAY and change no other bit.
- ``reset_sweep`` and ``tracker``: random ``LANE_STATUS`` reads and writes
  from a generator of their own, so the earlier random draws are unchanged.

``make bank-lock-lost`` (``tests/cases/asrc_register_bank_tb.sv``) drives the
register bank alone, edge by edge, against a reference: a fall on the edge of
a clearing write, a read on the edge of a fall, a read and a clear on
consecutive edges in both orders, writes of 0, ``s_axi_wstrb[0]`` low, other
addresses, clearing one lane, a reset in mid-traffic, a fall on the last edge
in reset, the first request after the release, and 6,000 random cycles with
random resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.1 RTL with the new bench
     - Release 1.2 RTL
   * - ``core_reset``
     - fails, 21 checks ("status read of 0x1ec returned 0x00200000,
       expected 0x00200008")
     - passes
   * - ``axi_reset``
     - fails, 4 checks
     - passes
   * - ``adc_reset``
     - fails, 66 checks
     - passes
   * - ``tracker``
     - fails, 16 checks of the random traffic
     - passes
   * - ``registers``, ``reset_sweep`` (3 seeds)
     - pass: their new checks expect 0 or OKAY, which 1.1 also gives
     - pass
   * - ``make bank-lock-lost``
     - fails, 575 differences, every named case
     - passes, 1,873 responses compared, 8 clears and 8 reads on the edge of
       a fall

The 1.1 column was run with the simulator directly on a copy with only the
bench patch, and ``+failures=200`` to count past the first failure. The 1.2
column is ``signoff run signoff/asrc_eco.toml --only
lock,design,bench,coverage``: all twelve runs pass, and coverage of the
patched RTL is 100% of lines (513 of 513) and of branches (203 of 203). Nine
hand mutations of the bank's new logic (clear over set, set one cycle early,
no strobe check, no write check, any data bit clears, no lane index, wrong
lane in the read mux, no reset, set during reset) each fail the unit test.

Sign-off's mutation check, with seeds 1, 2 and 3 on the release 1.2 sources,
passed each time (28, 29 and 29 of 30; 19, 18 and 19 of 20). None of the
three draws put a mutant on the new lines, so the check did not reach the
change there; the hand mutations above stand in for it. The survivors of
those draws lie in logic that release 1.2 does not change and are listed in
``doc/design_review.rst``.

Open points
-----------

- The "both resets together, bit reads 1" outcome cannot be reached at the
  ports with resets of the minimum length, because the AXI reset also clears
  ``LANE_CTRL.enable``. Only the unit test reaches it.
- No test holds a lane locked for a single core cycle between two
  ``axi_clk`` edges (review finding L4).
