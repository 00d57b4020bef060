Integration notes
=================

TROMSO-ASRC is delivered as one hard block, ``asrc``, in two outline
revisions. Revision A is the base. Revision B is 6% of the height shorter at
the north edge, for the neighbouring PCS/FEC block; every west, east and south
pin and the keep-out stay at the same coordinates, and the north pins keep
their order on the new edge. The retimer places two copies, one per side.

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

Resets
------

All resets are active low and may be asserted and released asynchronously.
Each must be held for its minimum length (``doc/plan.rst``, Resets): 16
cycles of its own clock, with the clock running. A recovered ADC clock may
stop while its reset is held.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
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

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide at a pitch of
20.16 um per layer, over the whole die. The chip's bumps or upper grid join
them on M9. The static drop limit of 3% per rail is shared as 2.0% for the
top's grid and 1.0% inside each lane. Fed over all its M9 straps, the top
drops 1.17% on VDD and 0.73% on VSS, and a lane 0.56% on each rail (estimates
on the register files' typical-only view). The chip's grid above the block is
not included.

Test
----

Scan uses 34 chains (``doc/interface.rst``). Shift runs at 250 MHz with
``scan_en`` and ``test_mode`` high. The reset synchronizers are not on the
chains; ``test_mode`` holds them released.
