Integration notes
=================

The tone extractor is delivered as a hard block in two outlines, ``tone_extractor`` and ``tone_extractor_short``, built from one netlist.
Both have the same ports, the same pins on the west, east and north edges measured from the north-west corner, and the same timing targets.
The short outline gives up the south 4% of the core height, so its south pins sit 11.3 um further north.

Hand-off views
--------------

``make views`` (and ``make short-views``) writes the views of a routed outline into ``build/<outline>/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``<outline>.gds`` (the kit's cells merged; the fakeram macros are abstracts)
   * - abstract
     - ``<outline>.lef``
   * - timing
     - ``<outline>_SS.lib``, ``<outline>_TT.lib``, ``<outline>_FF.lib``, each written in a session with only that corner loaded
   * - netlist
     - ``<outline>.v``, without fill, tap and decap cells
   * - parasitics
     - ``<outline>.spef``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with ``constraints/common.sdc``
   * - pin order
     - ``<outline>.pins``, one line per pin with its edge, layer and offset

The timing views leave out the driving cell of the input ports, because the integrator's own drivers take its place.
The budgets in the constraints count from the mean clock arrival at the block's registers, so the top level must balance its clock to that arrival.

Clocks and resets
-----------------

* ``rx_clk`` enters at the middle of the south edge and runs at 0.8928 ns. ``apb_pclk`` enters on the north edge with the APB port and runs at 10 ns. The two are asynchronous.
* ``rx_rst_n`` and ``apb_presetn`` are asynchronous at the pins. Each must be held low for at least 80 ns with both clocks running.
* In functional mode ``scan_en`` and ``test_mode`` must be tied low.

Power
-----

The supply pins are the M8 and M9 mesh of ``VDD`` and ``VSS``.
The static drop inside the block is judged with feed points at assumed bump sites on a 50 um grid for each rail, so the chip's own bump plan must offer at least that density over the block.
The top level's drop adds to the block's, and the 3% budget of the specification is shared between the two levels.

Scan
----

The 16 chains are stitched by location after placement.
The chain report ``build/<outline>/scan_chains.txt`` gives, for each chain, its clock, its length and its ports.
Scan outputs are gated by ``scan_en``, so they are constant in functional mode.
