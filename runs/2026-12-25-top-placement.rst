Top placement
=============

T1 placed the top flat, with fences for the west and east columns, the
channels and the bands. The repair buffered without limit (61,000 buffers
already during global placement) and 71.5% of the die was over capacity. The
cause was the fences: the router's placer puts a repair buffer into its
driver's fence, while the top's logic had flat names and so stood outside
every fence. Keeping the top's units as modules (T3) named every cell of a
unit, and releasing the fences after global placement (T4) let repair work
normally. Global placement at the top is no longer timing driven, because its
buffers would also be confined.

T4 was -369 ps, on the common-mode tracker's pair adder, which the placer had
spread 175 um along an 8.64 um channel. The tracker now has a compact 64 um
region in the 10.80 um middle channel.

T6 misses by 54.5 ps (9 endpoints, TNS -177 ps), all on settings paths from
the register bank in the south band to ``u_channel7``, about 560 um away, with
698 ps available from ``axi_clk`` to ``core_clk``. Revision B, 36.72 um
shorter, misses the same paths by 28.4 ps. The cure is either a register
stage on the settings and status paths of the far lanes or wire on the upper
layers; the next run decides.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - T1
     - -4,098
     - -6.6e6
     - 144,763
   * - T4
     - -369
     - -5,531
     - about 38,000
   * - T6
     - -54.5
     - -177
     - 41,272

Layout-only bounds on ``scan_en`` and ``test_mode`` missed by up to 394 ps at
the lanes' pins, because each level took a whole core period. They are now
split between the levels (half a period inside the lane). Sign-off holds both
signals by case analysis, so this concerned the layout only.
