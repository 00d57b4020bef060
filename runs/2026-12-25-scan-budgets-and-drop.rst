Lane drop and the scan budgets
==============================

Two changes followed the first whole runs of both levels (S1, S2).

Lane static drop (S3). The register files' supply pins are horizontal M4
bars, and straps at 10.08 um crossed each file once per net, so each file was
fed through one column of vias. Straps five times as dense over the macro row
cross each file four times per net. Sign-off's power and drop checks on the
rebuilt lane::

  before (S1)  fail drop/VDD: 1.5491 % (at most 1), 10.8 mV at g_buffer[0].u_sram.u_macro
  before (S1)  fail drop/VSS: 1.3647 % (at most 1), 9.55 mV at g_buffer[1].u_sram.u_macro
  after  (S3)  VDD 0.56057 %, 3.92 mV; VSS 0.55929 %, 3.92 mV, both at clock buffers

These figures rest on the register files' typical-only view, so they are
estimates.

Scan budgets (S4). The top missed setup at the slow corner on scan paths to
and from lanes 5 to 7 (S2). The lanes padded each core chain's input with
about 117 ps of hold buffers, because the input's minimum delay was zero.
Giving those inputs a minimum of 50 ps (the top's shortest scan wire takes
58 ps at the fast corner) and the outside 80% of the period removed the
buffers. The lane's own timing group passes all items (setup +12.7 ps, hold
+7.5 ps). At the top::

  before (S2)  fail setup/func/SS: -0.046555 ns, scan_in[29] to u_lane7/scan_in[1]; 6 of 14577 endpoints miss
  before (S2)  fail output_setup/func/SS: -0.01561 ns, u_lane6/scan_out[1] to scan_out[25]; 2 of 1041 endpoints miss
  after  (S4)  fail setup/func/SS: -0.042683 ns, scan_in[29] to u_lane7/scan_in[1]; 3 of 14577 endpoints miss
  after  (S4)  output_setup/func/SS: +0.025803 ns

Lane 7's inputs are left. The top's wire to it takes 400 to 430 ps, so the
outside part is 86 to 92% of the period from the lane's mean clock arrival,
and no split leaves the lane its 95 to 105 ps. The wire must get faster. It
stands in ``signoff/pending``.

ECO. The scripted ECO stage (``make top-eco``) on the routed top upsized 17
cells and added 9 hold buffers: setup -49.3 to -44.7 ps, hold +8.4 to
+9.8 ps, no router violation, 8 s. The misses are plain repeater chains about
700 um long, which resizing cannot shorten enough, so the ECO is not used for
them. That run was made on the top before the budget change.

Not run on the final state: the top's power, drop and DRC (S2 passed them on
the earlier top), and the lane's functional checks beyond coverage.
