ECO of the DRC marker on final-10
=================================

Run signoff-6 judged the full outline after the clock-tree change and the kept logic (final-10) and failed on one marker only::

    FAIL  drc          3 of 4 items passed, 1766 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (238.44, 133.79) in tone_extractor; stock blocks have none

Every other check passed: setup +149.0 ps and hold +5.1 ps over all corners and modes, IR drop, LVS, mutants and coverage among them.
The two markers of final-8 lay elsewhere, since the layout changed, so the ECO stage's marker list was emptied before this run and now holds the new point.

The stage moves the cells under the marker along their row and routes their nets again.
The move is a setting (``eco_shift_sites``), because the two sites east that served on final-8 left opens here.
The stage was tried on the routed database of final-10 with each shift below, in scratch folders.

.. list-table::
   :header-rows: 1

   * - shift (sites)
     - router result
   * - +2
     - 5 violations: opens on ``_028971_``, ``_028973_`` and ``net5901`` at M1 pins, two M2 spacing faults
   * - -2
     - 2 opens at M1 pins (``_028971_``, ``_028973_``)
   * - -1, -3, -4
     - 2 violations each
   * - +3, +4
     - 5 violations each
   * - +1
     - 0 violations

The stage now fails where the router leaves any violation, so a shift that leaves opens can't reach the GDS.

Short outline
-------------

Run signoff-short-1 judged the short outline (short-final-2) and also failed on markers of the same rule only, two of them::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (132.87, 115.16) in tone_extractor, (256.04, 123.25) in tone_extractor; stock blocks have none

Every other check passed, the frozen logic and pin order against the full outline and the die area goal among them.
The nine nets of the cells under both markers were routed again after each shift below.

.. list-table::
   :header-rows: 1

   * - shift (sites)
     - router result
   * - +1
     - 3,896 violations, nearly all metal spacing
   * - -1, -2, -3
     - 7 opens each
   * - +2, +3
     - 0 violations

The short outline takes +2.
