ECO of the two DRC markers
==========================

Run signoff-2 left two markers of rule V0.M1.AUX.3 on the routed full outline, at (235.95, 134.05) um on an AOI21x1 and at (40.47, 118.12) um on an OAI21x1.
The router does not know that rule, so the fix is an ECO stage on the routed database (``flow/eco.tcl``, between routing and fill), which takes the marker points from the block's settings and finds the cells beneath them by location.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - router result
   * - eco-1
     - the eight signal nets of the two cells unrouted and routed again incrementally
     - 3 opens left after 12 rounds (``_029090_``, ``net4587``, ``net1285``), so the attempt was dropped
   * - eco-2
     - the two cells moved east by two sites, legalised, and their nets routed again
     - 0 violations

Timing after eco-2 equals that of final-8 in every corner of the flow's own report (setup +118.8 ps at SS, hold +7.9 ps at FF), since the eight nets are not critical.
The short outline runs the same stage with no marker listed, and its pins still match the full outline's (0 of 1,746 moved).

Run signoff-3 judged the layout after eco-2 (run final-9): the drc check found no marker beyond the stock rules, and every other check passed as in signoff-2.
Its verdict was still SIGNOFF FAIL, only because the pending row of the two markers stood with nothing failing under it; the row was removed and the whole run repeated as signoff-4.

Run signoff-4, on the same layout with an empty pending list, ended in SIGNOFF PASS: 28 checks passed and six were not applicable (frozen, antenna, rebuilt, levels, faults, record).
Setup slack is +140.2 ps at SS and hold slack +6.9 ps at FF, the drop 2.23%, and drc found no marker beyond the stock rules on the 169 windows it drew.
