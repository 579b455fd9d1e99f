Integration notes
=================

The tone extractor is a flat hard block in ASAP7 with ten SRAM macros, eight ``fakeram7_256x256`` and two ``fakeram7_256x32``.
It comes in two outlines laid out from one frozen netlist, ``tone_extractor`` and ``tone_extractor_short``, from release 1.2 in a faster speed grade of the full outline, ``tone_extractor_fast``, from release 1.3 in a low-power layout of the full outline, ``tone_extractor_lp``, and from release 1.4 as the base ``tone_extractor_a0`` with spare cells and its metal revision ``tone_extractor_a1``.
All six have the same ports, modes and port budgets.
The short outline keeps the width and gives up the south 11.34 um of the die.
Its west, east and north pins keep their offsets from the north-west corner.
Its south pins keep their order and their offsets from the south-west corner, which puts them 11.34 um further north, closer to the north edge than in the full outline.

Release 1.1
-----------

Release 1.1 changes the block's behaviour in one place and keeps every pin.

* ``ID`` reads 0x5458_0203: the version field in [11:8] is 2 (0x5458_0103 in release 1.0). Software that checks the version must accept 2.
* Interrupts: each event of an rx-domain cause (NOMAP, FRAME, ALLOC) now sets its ``IRQ_STATUS`` bit, however closely events follow one another. In release 1.0 two events of one cause within one apb_pclk sample cancelled and set nothing. A lone event sets its bit within five apb_pclk cycles, an event that waits behind another within nine, and events of one cause within one round trip may merge into one setting; the interface description gives the rules, resets included.
* Timing views: the SRAMs' setup and hold times are derated by 10% at SS and FF, as their delays are, in the views' constraints and timing (``constraints/sram_checks.sdc`` joins each mode's constraints).
* Full outline: release 1.1 is an ECO on release 1.0's routed layout (``tone_extractor_eco``, built by ``make eco-final``), so every released cell, the clock tree and the power grid keep their places. 168 cells were added and 46 removed. Its views are in ``build/tone_extractor_eco/views/`` under the file names ``tone_extractor_eco.*``; the cell is still ``tone_extractor``.
* Short outline: laid out again from release 1.1's netlist, placed from the full outline's layout.
* Pins: none moved. The pin comparison found release 1.1's full outline equal to release 1.0's, and the short outline's west, east and north pins equal to the full outline's (``make check-pins``, both comparisons).

Release 1.2: the speed grade
----------------------------

``tone_extractor_fast`` runs ``rx_clk`` at 0.78125 ns (1.28 GHz) and takes the full outline's slot: the same die, core, pins and supply pins, so the chip can take either grade without a change of floorplan.
Its RTL and behaviour are release 1.1's (``ID`` reads 0x5458_0203).
What the chip sees differently:

* Clock: ``rx_clk`` at 0.78125 ns in func mode, 16 times the 80 Msps sample rate. The shift mode stays at 10 ns. The bounds in cycles are unchanged, so the 11-cycle latency is 8.6 ns here against 9.8 ns.
* Port budgets: the same figures in picoseconds inside the shorter period (360 ps for the FFT inputs, 490 ps for SIG-B, 400 ps for the lanes and 450 ps for the pilots), so the top keeps the same share of each path and the block takes 111.6 ps less. The reset pin ``rx_rst_n`` is bounded to 781.25 ps inside the block, and so are the crossings between the clocks.
* Power and drop: 109.1 mW at the workload against 100.0 mW for release 1.1's full outline, and a static drop of 2.62% (16.5 mV) at SS, which leaves the chip's grid 0.38% of the 3% over this grade (both from the release sign-off run rel12-2, estimates as in the other outlines).
* Clock arrival: the mean register arrival of ``rx_clk`` is 305.7 / 224.6 / 178.1 ps at SS / TT / FF, and of ``apb_pclk`` 112.7 / 83.3 / 66.2 ps, within a few picoseconds of the full outline's.
* Scan: 16 chains as in the other outlines, stitched by location on the speed grade's own placement, so its chain order and test patterns are its own. Chain 3 is the one on ``apb_pclk`` (863 flip-flops).
* Views: ``make DESIGN=tone_extractor_fast views`` writes them into ``build/tone_extractor_fast/views/`` under the file names ``tone_extractor_fast.*``; the cell in them is ``tone_extractor``. The timing views and constraints carry the 0.78125 ns period.
* Pins: none moved. The pin comparison found all 1,746 pins of the speed grade at the positions of release 1.1's full outline (``make DESIGN=tone_extractor_fast check-pins``), and sign-off's ``[frozen]`` check holds its pins, pin order, die and core to that layout.

Release 1.3: the low-power layout
---------------------------------

``tone_extractor_lp`` takes the full outline's slot at the same 1.12 GHz: the same die, core, pins and supply pins, so the chip can take it in place of release 1.1's full outline without a change of floorplan.
Its behaviour at the ports is release 1.1's (``ID`` reads 0x5458_0203), and it draws less power because 30 clock gates stop the SRAM clocks and the seldom-written registers in idle cycles (the specification's power recovery section).
What the chip sees differently:

* Power: 68.5 mW at the workload at SS against 100.0 mW for release 1.1's full outline. The standard cells draw 22.6 mW against 34.1 mW; the rest is the specification's 33.2 mW of macro power and 12.7 mW of the SRAM view, whose saving rests on the kit's view charging an idle clock edge as much as an access. The figures are from run lp-2 and are estimates, as in the other layouts.
* Static drop: 1.43% (9.0 mV) at SS against 2.22%, which leaves the chip's grid 1.57% of the 3% over this layout.
* Clock arrival: the mean register arrival of ``rx_clk`` is 332.8 / 246.2 / 196.8 ps at SS / TT / FF and of ``apb_pclk`` 136.6 / 99.5 / 78.7 ps, about 28 ps and 23 ps later at SS than in release 1.1's full outline, because the tree now passes the gates; the port budgets count from that mean as before.
* Scan: 16 chains as in the other layouts, stitched by location on this layout's own placement, so its chain order and test patterns are its own (13,491 flip-flops, six more than release 1.1's, with chain 3 on ``apb_pclk``). Every clock gate, those of the SRAMs included, is open in scan shift through ``scan_en``, and ``test_mode`` still holds the SRAM chip enables low.
* Views: ``make DESIGN=tone_extractor_lp views`` writes them into ``build/tone_extractor_lp/views/`` under the file names ``tone_extractor_lp.*``; the cell in them is ``tone_extractor``. The timing views hold the clock gates inside the block, so the top sees only the ports' arcs and checks.
* Pins: none moved. The pin comparison found all 1,746 pins at the positions of release 1.1's full outline (``make DESIGN=tone_extractor_lp check-pins``), and sign-off's ``[frozen]`` check holds the pins, pin order, die and core to that layout.
* Outputs in an rx reset: the interface now states what each lane and pilot output does in every cycle of an rx reset and after it. Nothing changed in any layout: tones and pilots already on their way may still reach the tag and data outputs, with valid 0, at edges 3 to 5 after ``rx_rst_n`` falls, and from edge 6 every output holds until the next valid tone. This holds for all four layouts, whose RTL is equal at the ports, and the bench checks it in every cycle on each of them.

Release 1.4: the SIG-B fix in metal
-----------------------------------

``tone_extractor_a1`` fixes the SIG-B decode of codes 114 and 115 (the specification's allocation decoder section) in the full outline's slot at 1.12 GHz, as a change of metal and via layers only of the new base ``tone_extractor_a0``.
A0 has release 1.3's function (``ID`` reads 0x5458_0203) and carries 504 spare cells in 28 clusters for metal changes, and A1 has release 1.4's (``ID`` reads 0x5458_0303).
Both take the full outline's die, core, pins and supply pins, so the chip takes either without a change of floorplan.
What the chip sees differently:

* Function: with A1, a 484-tone RU whose two subchannels give 114 and 200 to 207 in either order, and a 996-tone RU whose four give 115 and 208 to 215, are accepted with their user, where release 1.3 and A0 reject the PPDU with ``IRQ_STATUS.ALLOC``. Software tells the decoders apart by the ``ID`` version, 3 against 2. Every other behaviour at the ports is release 1.3's.
* Masks: between A0 and A1 only M1 to M7 and the vias V1 to V6 change, 13 layers in all, from a layer-by-layer comparison of the two GDS files (``make DESIGN=tone_extractor_a1 check-masks`` writes the list into ``build/tone_extractor_a1/masks.txt``). A chip made with A0's base layers takes A1 by a new set of those masks.
* Timing and pins: no cell moved and no net other than the patch's was routed again, so A1's timing views equal A0's except on the patched paths. Sign-off's ``[frozen]`` check holds A1's base layers, pins and outline to A0, and A0's pins, pin order and outline to release 1.1's full outline.
* Scan: A0 stitches its own 16 chains, as the low-power layout does, so its test patterns are its own; A1 keeps them. The spare flip-flops are on no chain.
* Views: ``make DESIGN=tone_extractor_a0 views`` and ``make DESIGN=tone_extractor_a1 views`` write them under the file names ``tone_extractor_a0.*`` and ``tone_extractor_a1.*``; the cell in them is ``tone_extractor``.

Release 1.5: the compact outline
--------------------------------

``tone_extractor_compact`` puts the block at 1.12 GHz in a die of 244.08 x 244.08 um, 59,575 um2 against the full outline's 78,849 um2, for a chip that carries two of these blocks.
It had release 1.4's function at release 1.5 and has release 1.6's now (``ID`` reads 0x5458_0303 in both).
It meets every target of the low-power layout and carries 594 spare cells in 33 clusters of A0's 18 cells.
What the chip sees differently:

* Outline: a new slot on the chip. The macros keep their rows, order and orientations, the bands between them are narrower, and the core sits 2.16 um inside the die as before.
* Pins: every pin is on the same edge and in the same order along it as in the full outline, spread again over the middle 85% of each compact edge, so the chip's channel routing keeps its pattern but not its offsets. Sign-off's ``[frozen]`` check holds the pin order to release 1.1's full outline, and the pin check compares the order and the window (``make DESIGN=tone_extractor_compact check-pins``). The positions are in the hand-off view ``tone_extractor_compact.pins``.
* Bumps: the block's assumed bump grid has its own phase on the compact die, given under Power, which the chip's bump plan must match or exceed.
* Scan: the compact stitches its own 16 chains, so its test patterns are its own. The spare flip-flops are on no chain.
* Views: ``make DESIGN=tone_extractor_compact views`` writes them under the file names ``tone_extractor_compact.*``; the cell in them is ``tone_extractor``.

Release 1.6: the crossing gaps
------------------------------

Release 1.6 is release 1.4's function with two crossing orders set by rx_clk cycles rather than by the layout, and is laid out in the compact outline only.
What the chip sees differently:

* Interrupts: the interrupt toggles clear four rx_clk cycles after the rx domain's alive flag falls, and the first event after an rx reset is sent four cycles after the flag rises. An rx reset thus sets ``IRQ_STATUS.RXRST`` alone, and an event of the first cycles after it is reported with RXRST or later.
* Commit: the rx domain confirms a commit copy five rx_clk cycles after taking it, two more than before, which keeps ``STATUS.BUSY`` up for at most one more apb_pclk cycle.
* ``ID``: the version field still reads 3, so software cannot tell release 1.6 from release 1.4 by the ``ID`` register; the layout name and the hand-off views tell them apart.
* Reset synchronisers: the scan bypass is one AO22 cell per reset, which scan tests and the functional reset both pass as before.
* Views: the compact outline's views and digest are new; the other layouts and their views are those of their releases.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
   * - ``tone_extractor``
     - 280.80 x 280.80
     - 276.48 x 276.48
   * - ``tone_extractor_short``
     - 280.80 x 269.46
     - 276.48 x 265.14
   * - ``tone_extractor_compact``
     - 244.08 x 244.08
     - 239.76 x 239.76

The core sits 2.16 um inside the die on every side.
The specification derives the full and short outlines in its floorplan section and the compact outline in its own section.

Pins
----

Every signal pin is on the die edge.
Offsets are of pin centres, measured from the north-west corner along the west, east and north edges and from the south-west corner along the south edge.
They are the same in both outlines, as ``scripts/compare_pins.py`` confirms for all 1,746 pins.
A bus runs from bit 0, starting at the north end of the west and east edges and at the west end of the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 8 52 8 14 18

   * - edge
     - ports, in order
     - pins
     - layers
     - span (um)
   * - north
     - ``sigb_band``, ``sigb_center_26``, ``sigb_last``, ``sigb_ru_alloc``, ``sigb_valid``
     - 13
     - M5, M7 alternating
     - 30.40 to 44.22
   * - north
     - ``apb_paddr``, ``apb_pclk``, ``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``, ``irq``
     - 83
     - M5, M7 alternating
     - 45.39 to 139.86
   * - west
     - ``fft_data``, ``fft_ppdu_start``, ``fft_sym_start``, ``fft_valid``
     - 515
     - M4, M6 alternating
     - 23.12 to 247.48
   * - east
     - ``pilot_data``, ``pilot_tone``, ``pilot_user``, ``pilot_valid``
     - 273
     - M4, M6 alternating
     - 22.98 to 78.66
   * - east
     - lane 0
     - 275
     - M4, M6 alternating
     - 78.86 to 134.99
   * - east
     - lane 1
     - 275
     - M4, M6 alternating
     - 135.20 to 191.27
   * - east
     - lane 2
     - 275
     - M4, M6 alternating
     - 191.50 to 247.57
   * - south
     - ``scan_in[n]`` and ``scan_out[n]`` for n = 0 to 7
     - 16
     - ``scan_in`` M5, ``scan_out`` M7
     - 10.28 to 132.24
   * - south
     - ``rx_rst_n``, ``apb_presetn``, ``rx_clk``, ``scan_en``, ``test_mode``
     - 5
     - M5, M7, M5, M5, M7
     - 135.90 to 144.91
   * - south
     - ``scan_in[n]`` and ``scan_out[n]`` for n = 8 to 15
     - 16
     - ``scan_in`` M5, ``scan_out`` M7
     - 148.52 to 270.48

Lane L carries ``lane_valid``, ``lane_first`` and ``lane_last`` bit L, then its 6 bits of ``lane_user``, 10 bits of ``lane_tone`` and 256 bits of ``lane_data``.
The scan pins of chain n sit about 1 um apart, centred near 10.78 + 17.28 n um, with ``scan_in[n]`` to the west.
The north edge carries 96 pins, the west 515, the east 1,098 and the south 37.
The pin order file of each outline (``<outline>.pins``) is among the hand-off views and gives every pin with its edge, layer and offset.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps of the M8 and M9 mesh over the core.
M8 straps run horizontally and M9 straps vertically, with 1.6 um straps at a pitch of 10.8 um for each rail and the two rails alternating 5.4 um apart.

We judge the block's static drop with the grid fed at assumed bump sites.
Each rail has its bumps on a 50 um grid centred on the die, with the ``VSS`` grid 25 um off the ``VDD`` grid in both directions.
A bump is taken as 16 um wide and feeds every M9 strap of its rail beneath it.
The short outline's grid follows its own die centre.
The sites are the ``[power] sources`` of each layout's sign-off configuration, which ``flow/bumps.tcl`` writes from its floorplan.
Coordinates below are from the south-west corner of each die.

.. list-table::
   :header-rows: 1

   * -
     - ``tone_extractor``
     - ``tone_extractor_short``
   * - die centre (um)
     - (140.40, 140.40)
     - (140.40, 134.73)
   * - ``VDD`` bumps, 5 x 5 (um)
     - x = 40.40 + 50 i, y = 40.40 + 50 j
     - x = 40.40 + 50 i, y = 34.73 + 50 j
   * - ``VSS`` bumps, 6 x 6 (um)
     - x = 15.40 + 50 i, y = 15.40 + 50 j
     - x = 15.40 + 50 i, y = 9.73 + 50 j
   * - M9 feed points, ``VDD`` / ``VSS``
     - 35 / 54
     - 35 / 54
   * - M8 straps, ``VDD`` / ``VSS``
     - 25 / 26
     - 24 / 25
   * - M9 straps, ``VDD`` / ``VSS``
     - 25 / 26
     - 25 / 26

On the compact die a grid centred on the die would give ``VSS`` only 4 x 4 sites, so the compact's grid has its own phase, which places the block on the chip's bump grid.
One ``VDD`` site stands 9.54 um from the die's west and south edges, which gives each rail 5 x 5 sites whose 16 um bumps lie inside the die.

.. list-table::
   :header-rows: 1

   * -
     - ``tone_extractor_compact``
   * - ``VDD`` bumps, 5 x 5 (um)
     - x = 9.54 + 50 i, y = 9.54 + 50 j
   * - ``VSS`` bumps, 5 x 5 (um)
     - x = 34.54 + 50 i, y = 34.54 + 50 j
   * - M9 feed points, ``VDD`` / ``VSS``
     - 35 / 40
   * - M8 straps, ``VDD`` / ``VSS``
     - 22 / 23
   * - M9 straps, ``VDD`` / ``VSS``
     - 22 / 23

These sites are assumed by the block and are not part of any chip bump plan.
The chip's bump plan must offer at least the same density over the block, one bump of each rail per 50 x 50 um, or the block's drop below no longer holds.

The specification allows a static drop of at most 3% on each rail.
Because the drop inside the block adds to the drop of the chip's grid above it, the 3% is shared between the two levels.
The block takes the share it measured at sign-off, and the top level may use the rest of the 3% on each rail.

.. list-table:: Static drop inside the block, SS corner
   :header-rows: 1

   * - outline
     - block's share of the 3%
   * - ``tone_extractor``
     - 2.22% (14.0 mV of 630 mV)
   * - ``tone_extractor_short``
     - 2.62% (16.5 mV of 630 mV)
   * - ``tone_extractor_fast``
     - 2.62% (16.5 mV of 630 mV)
   * - ``tone_extractor_lp``
     - 1.43% (9.0 mV of 630 mV)

This leaves the chip's grid 0.78% over the full outline, 0.38% over the short one and the speed grade, and 1.57% over the low-power layout.
The figures come from the release sign-off runs of each layout (the speed grade's from run rel12-2, at 109.1 mW against 100.0 mW, and the low-power layout's from run lp-2, at 68.5 mW), at the workload's power with the specification's macro power, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
   * - ``rx_clk``
     - south edge at 140.41 um, M5
     - 0.8928 ns (1.12 GHz), 0.78125 ns (1.28 GHz) in the speed grade
     - 10 ns
   * - ``apb_pclk``
     - north edge at 59.22 um, M7
     - 10 ns
     - 10 ns

The two clocks are asynchronous.
Every crossing between them ends inside the block in a two-flop synchroniser or in a table that is loaded after a synchronised request.
The top therefore has no path between the clocks to constrain.

The port budgets count from the mean clock arrival at the block's registers, with macros and clock gates left out.
The top must balance its own clock to that arrival, not to the clock pin.
The clock tree insertion from the pin to the mean register arrival, as the project's clock tree script measures it on the final layouts of release 1.1 (checks of the clean run, ``runs/release_1_1.rst``), is below.

.. list-table:: Mean register clock arrival (ps), SS / TT / FF
   :header-rows: 1

   * - clock
     - ``tone_extractor``
     - ``tone_extractor_short``
   * - ``rx_clk``
     - 304.8 / 224.9 / 179.5
     - 300.3 / 221.0 / 175.7
   * - ``apb_pclk``
     - 113.4 / 83.6 / 66.2
     - 112.4 / 82.8 / 65.7

Resets
------

``rx_rst_n`` and ``apb_presetn`` are active low and asynchronous at their pins.
Each passes a two-flop reset synchroniser in its own domain, which delays both edges, and the registers reset synchronously.
The interface description sets the minimum length:

   "Both clocks must run while either reset is asserted, and each reset must be held for at least 8 cycles of apb_pclk (80 ns), which also covers 80 cycles of rx_clk."

While a domain is in reset, every clock gate of that domain is enabled, so that gated registers take their reset values.
With ``test_mode`` at 1 both synchronisers are bypassed and the reset pins act directly.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - constraints
   * - func
     - 0
     - 0
     - ``rx_clk`` 0.8928 ns (speed grade 0.78125 ns), ``apb_pclk`` 10 ns
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz)
     - ``constraints/shift.sdc``

Both modes read ``constraints/common.sdc`` for the uncertainty, derates, port drive and load.
The block is timed in these two modes only.
In func mode ``scan_in`` is unused and timed as constant, and ``scan_out`` stays at 0 because it is gated by ``scan_en``.

Port budgets
------------

The chip must meet the budgets below for every layout.
They are the locked limits of sign-off (``signoff/tone_extractor.limits.toml``) as ``constraints/func.sdc`` and ``constraints/shift.sdc`` apply them.
Input and output delays count from the mean clock arrival at the block's registers.
An input delay is when the input reaches the pin after that edge, at the latest (max) and at the earliest (min).
An output delay is the part of the period that the top keeps after the pin, including its register's setup (max), and the hold time it needs after the edge (min).

.. list-table::
   :header-rows: 1
   :widths: 36 12 8 16 10 18

   * - ports
     - clock
     - dir
     - func max
     - func min
     - shift max / min
   * - ``fft_valid``, ``fft_sym_start``, ``fft_ppdu_start``, ``fft_data``
     - ``rx_clk``
     - in
     - 360 ps
     - 0
     - 4 ns / 0
   * - ``sigb_valid``, ``sigb_ru_alloc``, ``sigb_band``, ``sigb_center_26``, ``sigb_last``
     - ``rx_clk``
     - in
     - 490 ps
     - 0
     - 4 ns / 0
   * - ``lane_*``
     - ``rx_clk``
     - out
     - 400 ps
     - 0
     - 4 ns / 0
   * - ``pilot_*``
     - ``rx_clk``
     - out
     - 450 ps
     - 0
     - 4 ns / 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_pclk``
     - in
     - 5 ns
     - 0
     - 4 ns / 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_pclk``
     - out
     - 5 ns
     - 0
     - 4 ns / 0
   * - ``rx_rst_n``
     - ``rx_clk``
     - in
     - one rx_clk period max delay (892.8 ps, 781.25 ps in the speed grade)
     - not checked
     - 4 ns / 0
   * - ``apb_presetn``
     - ``apb_pclk``
     - in
     - 10 ns max delay
     - not checked
     - 4 ns / 0
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - in, out
     - constant
     -
     - 4 ns / 0
   * - ``scan_en``, ``test_mode``
     -
     - in
     - constant 0
     -
     - constant 1

In func mode each reset pin reaches only the first stage of its synchroniser.
Its wire inside the block is bounded to one period of that clock, measured from the pin without clock latency, so that a release is sampled within a cycle.
In shift mode the resets bypass the synchronisers and are timed as ordinary inputs.

The block was timed under the conditions below in both modes.

.. list-table::
   :header-rows: 1

   * - condition
     - value
   * - driving cell on every input
     - ``BUFx4_ASAP7_75t_L``, pin Y
   * - load on every output
     - 5 fF
   * - clock uncertainty, every clock
     - 27 ps setup, 8 ps hold
   * - on-chip variation derate
     - 5% (0.95 early, 1.05 late)
   * - SRAM cell delay derate
     - 10% (0.90 early, 1.10 late)

Scan and test
-------------

The block has full scan in 16 chains, stitched by location after placement of the full outline.
The short outline keeps the same chains, each with the same flip-flops in the same order, so one set of test patterns serves both outlines.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` on one clock, and shifts at 100 MHz in shift mode.
``test_mode`` holds the chip enables of all ten macros low and bypasses both reset synchronisers.

.. list-table::
   :header-rows: 1

   * - chain on ``apb_pclk``
     - chains on ``rx_clk``
     - flip-flops
   * - 4 (863 flip-flops)
     - 0 to 3 and 5 to 15 (840 in chains 0 and 8, 841 in the others)
     - 13,476

The chain report ``build/<outline>/scan_chains.txt`` gives each chain's clock, length and ports, followed by its flip-flops.

Hand-off views
--------------

``make DESIGN=tone_extractor_eco views`` writes the views of release 1.1's full outline into ``build/tone_extractor_eco/views/``, ``make short-views`` those of the short outline into ``build/tone_extractor_short/views/``, ``make DESIGN=tone_extractor_fast views`` those of release 1.2's speed grade into ``build/tone_extractor_fast/views/``, ``make DESIGN=tone_extractor_lp views`` those of release 1.3's low-power layout into ``build/tone_extractor_lp/views/``, and ``make DESIGN=tone_extractor_a0 views`` and ``make DESIGN=tone_extractor_a1 views`` those of release 1.4's two layouts into ``build/tone_extractor_a0/views/`` and ``build/tone_extractor_a1/views/``; ``make views`` still writes release 1.0's full outline into ``build/tone_extractor/views/``.
Each comes from the final layout of its outline.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - contents
   * - layout
     - ``<outline>.gds``
     - the routed layout with the kit's cells merged, in which the SRAMs are black boxes because the kit ships no GDS for them (their layout must be merged in before the chip's DRC and LVS)
   * - netlist
     - ``<outline>.v``
     - the final netlist with scan and clock tree, without fill, tap and decap cells
   * - LVS netlist
     - ``<outline>_lvs.v``
     - a copy of the netlist with the ``VDD`` and ``VSS`` connections, for LVS of the chip
   * - parasitics
     - ``<outline>_SS.spef``, ``<outline>_TT.spef``, ``<outline>_FF.spef``
     - one SPEF for each corner
   * - constraints
     - ``<outline>_func.sdc``, ``<outline>_shift.sdc``
     - each mode's constraints as the integrator reads them, flattened and without the sign-off procedures that the source constraints call
   * - abstract
     - ``<outline>.lef``
     - the signal pins, obstructions on the layers the block uses, and the ``VDD`` and ``VSS`` pins on the M8 and M9 mesh
   * - timing
     - ``<outline>_SS.lib``, ``<outline>_TT.lib``, ``<outline>_FF.lib``
     - each written in a session with only that corner loaded, and without the driving cell of the inputs
   * - pin order
     - ``<outline>.pins``
     - every pin with its edge, layer and offset

In the flat constraints each port budget names, as its reference pin, the register clock pin nearest the mean arrival.
The timing views leave out the input driving cell because the top's own drivers take its place.
A session with several corners loaded would give the fast view the slow corner's clock to output, which hides hold misses at the top.

Estimates
---------

Some figures rest on assumptions rather than on views of the real parts:

* The SRAM views are the kit's fakeram models, which have a typical corner only. SRAM timing at SS and FF is the typical view under the 10% derate.
* Macro power is the specification's figure, 4 mW for each ``fakeram7_256x256`` and 0.6 mW for each ``fakeram7_256x32``.
* The block's power and static drop rest on that macro power and on the typical SRAM views.
* The bump sites are assumed, as described under Power.
