Own checks and their failing inputs
===================================

Each of the project's own checks was run once on an input that it must
reject, and was seen to exit with a failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad inputs it rejected
   * - ``scripts/check_floorplan.py``
     - a register file facing west; a pin on the wrong edge; an unparsable DEF
       line; ``MAX_ROUTING_LAYER`` set to M7 for the lane; a cell inside the
       keep-out; a revision B pin moved by one M4 track; a missing file
   * - ``scripts/check_slvt.py``
     - a netlist forced to 74% SLVT; a missing file
   * - ``scripts/check_utilization.py``
     - a target of 50% against the placed lane's 51.7%; an unparsable line
   * - four-state reset check (``make reset-check``)
     - a copy of the equalizer launch register whose valid keeps its value in
       reset instead of clearing: ``eq_valid`` was unknown in two cycles after
       release, and the check failed
   * - constraints' own guards
     - ``SIGNOFF_MODE=scan`` (unknown mode); a netlist with ``wr_gray``
       renamed, so that the crossing query found nothing
