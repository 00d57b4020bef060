End-of-line markers at the lane pins
====================================

Sign-off's router check of the top (S2) gave::

  FAIL  routing      fail rules/Lef58EolKeepOut/M4: 2672, e.g. _0002_ and inst:u_lane0 at 229.092 51.552 um
                     fail rules/Lef58EolKeepOut/M5: 1740, e.g. _0122_ and inst:u_lane0 at 171.264 105.745 um

The flow's router had reported none.

Cause
-----

The lane's abstract keeps every drawn shape within 2 um of the lane's edge as
obstruction, so that the top can reach each pin on its own layer. Those
shapes include the lane's own wire of each pin's net where it leaves the pin,
and 128 of them lie exactly on a pin. A top wire that ends on a pin then has
the lane's next shape of the same net inside its end-of-line keep-out
(ASAP7: 0.031 um ahead of a line end on M4 and M5), and the checker sees it as
a foreign obstruction of ``u_lane0``. Nearly every marker is a line of zero
width at the inner end or side of a pin. For example at lane 0's ``adc_clk``,
the obstruction copy of the pin (0 to 0.084 um from the edge) touches the
keep-out of the top wire's via enclosure that ends on the pin.

Sign-off checks the routing with the stock OpenROAD checker, while the flow
routes with laypnr, whose router is a different build. On the same DEF and
abstract the stock checker (``drt::check_drc`` in ``openroad``) found 220
markers on lane 0's west pins and 276 in a strip along its north edge, and
laypnr's checker found none in either place. laypnr's checker does not flag
a keep-out that only touches an obstruction at its edge.

Fix
---

``flow/common/abstract_pins.py`` runs after the abstract is written. Every
obstruction shape on a pin's layer that touches the pin, directly or through
other such shapes, and lies wholly within the 2 um edge strip, is the pin's
own net, so it moves into the pin as port geometry. The step stops if one
shape reaches two pins. On the lane it moved 503 shapes into 377 pins and left
85,523 obstruction shapes. The top's hand-off abstract gets the same step.

With the new abstract the stock checker found no marker against the lane in
either strip. What was left in the north strip concerns single top nets on
M4 along lane 0's north edge, with no lane shape involved: 44 markers with the
new abstract, and the same 11 spacing markers with the old one among its 276.

.. list-table::
   :header-rows: 1

   * - Stock checker on the top routed before the fix
     - Old abstract
     - New abstract
   * - Lane 0 west pins (0 to 12 um, 49 to 110 um)
     - 220
     - 0
   * - Lane 0 north strip (100 to 110 um)
     - 276 (265 end-of-line keep-out)
     - 44, each on a single top net (33 end-of-line keep-out, 11 spacing)
   * - Flow's router, whole top
     - 0
     - 0

The top was then routed again on the new abstract (commit 39f403d). Sign-off's
routing check passes on it in both revisions (runs S11 and S12)::

  PASS  routing      6 of 6 items passed

The pins' larger shapes brought a new deck marker, though: the top's router
now reaches some north-edge pins from M4 with a V4 cut right beside the lane's
own cut under the pin, which the abstract does not carry (161 markers in S11,
``2026-12-25-top-signoff-2.rst``). The abstract must also show the lane's cuts
near its edge.

Keeping the two in step
-----------------------

The flow and sign-off read the very same abstract file, and the pin step is
part of the make rule that writes it, so no top can be routed on an abstract
without it. Since the flow's router does not see these markers, only
sign-off's routing check can show them. ``make signoff`` runs it on every
level before anything is released.
