Checks for the compact outline: utilization by layout and pin order
====================================================================

The compact outline, ``tone_extractor_compact``, is planned at about 57% utilization on a die 244.08 um square (core 239.76 um, margin 2.16 um), where the full outline has 42% on 280.80 um.
It keeps every pin of release 1.1's full outline on the same edge and in the same order along it, but spreads them again within the middle 85% of each of its edges.
Two of our checks held every layout to the full outline's figures, so both would have failed it.
We changed them and ran them on the released layouts of run rel14-1 (commit ``a1137d8``).

Utilization
-----------

``scripts/check_floorplan.py`` held every outline without a south trim to 42 +- 3%, and ``check-utilization`` passed ``--target-pct 42`` to ``scripts/utilization.py`` (``--max-pct 48`` for the short outline).
The figures now come from each layout's settings, which end in a ``CHECKS`` section:

.. list-table::
   :header-rows: 1

   * - setting
     - shared value
     - meaning
   * - ``utilization_target_pct``
     - 42
     - planned share of the core
   * - ``utilization_tolerance_pct``
     - 3
     - allowed distance from the target, either way
   * - ``utilization_max_pct``
     - none (``""``)
     - an upper bound that replaces the target and tolerance; the short outline sets 48

Both scripts read the shared settings and then the layout's own, following their ``source`` lines, and the last value set wins as in the flow.
``ci-flow`` used to pass only the layout's file, and now passes both.
A missing settings file or setting fails the check.
``scripts/utilization.py`` now also fails outside the target and tolerance, where it only reported the target before.

The check fails on a wrong figure.
We gave the low-power layout's placed DEF the compact outline's target of 57% and then its own settings::

    FIGURE utilization_pct 42.48
    FIGURE utilization_target_pct 57
    FIGURE utilization_tolerance_pct 3
    FAIL utilization 42.48% against 57 +- 3%

    FAIL utilization: 42.5% of a 276.48 x 276.48 um core, 57 +- 3%

    PASS utilization: 42.5% of a 276.48 x 276.48 um core, 42 +- 3%

A settings file without the section gave ``FAIL settings: no utilization_target_pct in the settings``.

The released layouts keep their verdicts and figures:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF, ``utilization.py``
     - bound before
     - bound now
     - placed DEF, ``check_floorplan.py``
   * - ``tone_extractor``
     - 43.02%
     - 42% reported
     - 42 +- 3%, pass
     - 42.5%, pass
   * - ``tone_extractor_eco``
     - 43.04%
     - 42% reported
     - 42 +- 3%, pass
     - (no placed DEF)
   * - ``tone_extractor_short``
     - 44.82%
     - at most 48%, pass
     - at most 48%, pass
     - 44.1%, pass
   * - ``tone_extractor_fast``
     - 43.00%
     - 42% reported
     - 42 +- 3%, pass
     - 42.5%, pass
   * - ``tone_extractor_lp``
     - 43.21%
     - 42% reported
     - 42 +- 3%, pass
     - 42.5%, pass
   * - ``tone_extractor_a0``
     - 43.26%
     - 42% reported
     - 42 +- 3%, pass
     - 42.6%, pass
   * - ``tone_extractor_a1``
     - 43.26%
     - 42% reported
     - 42 +- 3%, pass
     - (no placed DEF)

``make check-utilization`` on the six signed-off layouts wrote the reports of rel14-1 line for line, with one added line, ``FIGURE utilization_tolerance_pct 3``, in all but the short outline's.

Pins
----

The exact comparison of ``scripts/compare_pins.py`` cannot hold the compact outline, since every offset changes.
Its new mode ``--order-only`` compares each pin's edge and the order of the pins along each edge, and ``--middle-pct`` holds the second layout's pin shapes to the centred share of each edge.
``check-pins`` of the compact outline runs ``tone_extractor_eco`` against it in that mode with 85%, beside the two pairs that every layout runs.

``scripts/check_floorplan.py`` held the west and east pins to ``side_window``, as shares of the full core height below the north edge, which for the compact outline is its own core width.
It now also holds the south scan pins to ``scan_window``, the share of the core width that they are spread over.
A layout that sets none is held to the whole width, as the pins are placed today.
The compact outline will set both windows to 0.068 to 0.932.

No compact DEF exists yet, so we made a test DEF from the final DEF of ``tone_extractor_eco``.
Every pin kept its shape and was moved linearly along its edge: west and east pins from the side window of 0.075 to 0.888 into 0.068 to 0.932 of a 239.76 um core, north pins at the same shares of the smaller core, and south pins from the whole core width into 0.068 to 0.932 of it.
A second test DEF swaps the places of ``fft_data[3]`` and ``fft_data[4]``.

.. list-table::
   :header-rows: 1

   * - second DEF
     - mode
     - result
   * - test DEF of the compact outline
     - exact
     - FAIL, 1746 pins moved
   * - test DEF of the compact outline
     - order, middle 85%
     - pass, 0 out of order, 0 outside the middle
   * - the same with two pins swapped
     - order, middle 85%
     - FAIL, 2 west pins out of order
   * - low-power layout's final DEF
     - order, middle 85%
     - FAIL, 0 out of order, 4 outside the middle
   * - every released pair
     - exact
     - pass, 0 of 1746 moved, as in rel14-1

The failing runs reported::

    FAIL 2 west pins out of order, first at place 4 (fft_data[3] in the full outline, fft_data[4] here)
    FAIL 4 pins outside the middle 85% of their edge: scan_in[0] (south 10.272 to 10.296 um of 280.800); ...

With the compact outline's windows and target on the low-power layout's placed DEF, ``check_floorplan.py`` passed the side window and failed the scan window and utilization::

    PASS pin window: 0 west or east pins outside 6.8% to 93.2% of the full core height
    FAIL scan pin window: 4 of 32 south scan pins outside 6.8% to 93.2% of the core width ['scan_in[0]', 'scan_in[15]', 'scan_out[0]']

On the five placed DEFs of rel14-1 it passes every check as before, with ``PASS scan pin window: 0 of 32 south scan pins outside 0% to 100% of the core width``.
``make check-pins`` on the six signed-off layouts wrote the reports of rel14-1 line for line.

The compact outline's list of own checks is A0's: scan, reset, reset run, utilization, SLVT, clocks, pins, bench, views, clock gates, power and spares.

Not checked
-----------

* The checks have not run on a compact layout, whose settings and build are not on this branch. Until they are, its ``check-utilization`` fails on the missing settings file.
* ``scan_window`` is read by the check only. The pin placement must spread the scan pins by it before a compact layout can pass.
* ``check-bench`` on any layout now needs the compact outline's sign-off run.
* The new ``CHECKS`` section changes the content of every layout's settings, which every stage hashes, so the next build runs every stage again. The flow reads none of the new settings, but we have not rebuilt a layout to see the final DEF digests hold.
* ``ci-flow`` and the other own checks were not run. The floorplan and utilization scripts ran directly on the rel14-1 DEFs, and ``check-utilization`` and ``check-pins`` through ``make`` on a build folder that links them.
