More draws of the deck's windows
================================

Sign-off runs the deck on a sample of each level's 10 um windows: 36 of the
lane's 138 and about a fifth of each top's. On release 1.0 the lane's own
draws had not covered the window where the top's run later found the lane's
M4.W.3 marker. On the release 1.1 layouts we therefore ran the deck on more
draws, each as ``signoff run signoff/LEVEL.toml --only drc --seed N -j 4`` with
its own ``--out`` folder under ``build/deck/``, five at the lane and two at
each revision of the top, beside the default draw of the whole runs S20 to
S22. The layouts are those of S20 to S22 (commit f5c123c).

Sign-off's report gives each draw's window count but does not name the
windows. ``scripts/deck_windows.py`` finds each window from the GDS clip that
the deck ran on (``windowN.gds`` in the run's ``drc`` folder) and counts the
windows that the draws cover together.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Markers
     - Stock-block markers, not judged
   * - Lane
     - default (S20)
     - 36 of 138
     - 0
     - 25,329
   * - Lane
     - seeds 1 to 5
     - 36 each
     - 0 each
     - 31,432, 25,604, 29,023, 25,914, 25,888
   * - Top A
     - default (S21)
     - 293 of 1,464
     - 0
     - 221,213
   * - Top A
     - seeds 1 and 2
     - 293 each
     - 0 each
     - 218,312, 218,625
   * - Top B
     - default (S22)
     - 279 of 1,392
     - 0
     - 217,910
   * - Top B
     - seeds 1 and 2
     - 279 each
     - 0 each
     - 211,059, 214,178

Windows checked over all draws, from ``deck_windows.py``:

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked
   * - Lane
     - 6
     - 108 of 138 (78%)
   * - Top A
     - 3
     - 536 of 1,464 (37%)
   * - Top B
     - 3
     - 471 of 1,392 (34%)

Every draw was clean, so nothing was changed. The windows that no draw
reached were not checked. The stock-block markers lie in the rules that
sign-off does not judge because stock blocks break them too.
