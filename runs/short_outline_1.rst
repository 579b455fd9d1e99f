Short outline: trim, frozen logic and scan chains
=================================================

The short outline gives up the south of the die for the channel estimator, and its sign-off configuration compares it with the full outline's final layout (``[frozen]``, keeping ``logic`` and ``pin_order``).
Four runs of the frozen check alone (``signoff run signoff/tone_extractor_short.toml --only frozen``) decided how it is built.

Trim
----

The trim had been rounded to the nearest row pair of the core height, 0.04 x 276.48 um = 11.06 um to 10.8 um, for a die 270.0 um tall.
The chip's floorplan leaves 96% of the full die height, 269.568 um.
The trim is now 4% of the 280.80 um die rounded up to whole row pairs, 11.34 um, and the die is 280.80 x 269.46 um (75,664 um2 against the goal of 75,694.7 um2).
``scripts/check_floorplan.py`` holds the short die to the full outline's width and to that height, and fails when the full outline's DEF is missing or, given the short DEF as the full one, on the height::

    FAIL outline height: die 269.460 um tall, at most 258.682 um (96% of 269.460) and 0.000 um below it in whole row pairs of 0.54 um

Frozen logic
------------

.. list-table::
   :header-rows: 1

   * - run
     - short outline built with
     - frozen logic
   * - short-frozen-1
     - chains stitched on its own placement, logic rebuilt by repair
     - 13,174 changes, such as ``g_buffer[0].u_buffer.bank_data[0] (its cell or an input differs)``
   * - short-frozen-2
     - the full outline's chains, logic rebuilt by repair
     - 726 changes, such as ``g_lane[0].u_crossbar.tone_data[46] (its logic differs from remap9977.Y on)``
   * - short-frozen-3
     - the full outline's chains, logic kept in the short outline only
     - 655 changes, such as ``g_lane[0].u_crossbar.tone_data[46] (its logic differs from _067947_.Y on)``
   * - short-frozen-4
     - the full outline's chains, logic kept in both outlines
     - pass (2 of 2 items)

The check counts a scan flip-flop whose scan input comes from another flip-flop as changed logic, so a short outline stitched on its own placement differed at nearly every register.
It now stitches the full outline's chains, each with the same flip-flops in the same order (``flow/scan.tcl``, ``scan_chains_of`` in the settings), which also lets one set of test patterns serve both outlines.

The router's repair rebuilds cones of logic by default, and the full outline's repair had rebuilt cones that the short one kept (run 3) or rebuilt differently (run 2).
Both outlines now repair by sizing and buffering alone, through a hook that the settings' ``keep_logic`` turns on.
The full outline kept its timing: the flow's final report gave +141.1 ps of setup at SS against +119.6 ps with logic rebuilt, since the placement differs.

Layouts
-------

From commit ``63bf90d``, the flow's own final reports (sign-off figures are in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - outline
     - setup SS (ps)
     - hold FF (ps)
     - shift hold FF (ps)
     - utilization
   * - full (final-10)
     - +141.1
     - +8.1
     - +8.1
     - 43%
   * - short (short-final-2)
     - +87.7
     - +8.8
     - +6.9
     - 44.9% by ``scripts/utilization.py`` on the final DEF, at most 48%
