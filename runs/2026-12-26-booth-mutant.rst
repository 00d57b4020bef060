Directed test for the Booth digit mutant
========================================

The lane's mutation check in the release run of 1.1 (S23) drew a mutant
that the bench did not catch, where the record run S20 had caught all 30 of
its draw::

  note: survivor 0 (all): rtl/asrc_lane_slot.sv:52: 'code[1] && code[0]' stuck at 0 in '!(code[1] && code[0])', in the logic of g_slot[4].u_slot.booth_next

The check still passed (29 of 30, at least 85% asked). The mutant is M4 in
``doc/design_review.rst``. The RTL is unchanged, and so is the bench.

Why the bench cannot see it
---------------------------

Each slot recodes a tap's sample into three radix-4 Booth digits and holds
them in its tap register as negate, two and one. The mutant sets negate for
the bit pattern 111, whose digit is zero. A zero digit has no magnitude, so
its partial product becomes the sign-extended all-ones word shifted by 2k,
that is -4^k, and the Booth correction term adds 4^k back. The product is
therefore equal modulo 2^14, and no port of the lane or the top changes. The
tap register holds a different word, which scan capture would show.

Test
----

``tests/cases/asrc_lane_slot_tb.sv`` runs ``asrc_lane_slot`` alone with its
stage enables high. Every six-bit value reaches every tap under each of the
three tap selects and five phases, followed by 4,000 random vectors with
runs of +31 and -32. After each edge it compares each tap's digits in the
tap register with the radix-4 table (digit -2 b[2k+1] + b[2k] + b[2k-1],
negate only below zero) and checks that the digits give the sample back;
three edges after the inputs it compares the result with the rounded,
saturated sum of the coefficients times the selected samples. It is the make
target ``slot-booth``, a step of ``scripts/check.sh`` and one of the own
checks of ``make signoff``.

Commands::

  make slot-booth
  make slot-booth SLOT_BOOTH_RTL="<the slot's files in the copy>" SLOT_BOOTH_DIR=<folder>

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Digits differing (of 89,334)
     - Results differing (of 4,961)
     - Target
   * - as committed
     - 0
     - 0
     - passes (``SLOT BOOTH PASS``)
   * - M4 in a copy: ``code[2] && !(1'b0)``
     - 10,377
     - 0
     - fails (status 2)
   * - rounding constant of the first product 0 in a copy, instead of 32
     - 0
     - 1,993
     - fails (status 2)

The second row shows the mutant's effect on the ports: none of the results
differ, as argued above. The third row shows that the result comparison
fails on its own.

Not run
-------

- No sign-off run includes the test: sign-off's mutation check draws its own
  mutants and runs only the bench, so the test does not count there.
- The release run S23 to S25 was made at commit 8300bef, before the test
  existed, so its ``make signoff`` did not run ``slot-booth``. CI runs it
  from the commit that adds it.
- The test was not run on the netlists.
