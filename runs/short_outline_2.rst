Short outline placed from the full outline's layout
===================================================

Release 1.0 of the short outline stitched the full outline's scan chains onto a placement made afresh.
Measured on the final DEFs, its 13,476 scan-input nets (every net that reaches an SI pin) took 248.8 mm of wire against 123.8 mm in the full outline, which is 125 mm of the 144 mm of extra wire (1,026.6 against 882.5 mm).
Release 1.1 places the short outline from the full outline's final placement, so that the chain order both outlines keep stays local, and adds the SRAM check derate of the constraints (SRAM hold 50 to 55 ps at every corner).

Method
------

The short outline's floorplan is unchanged.
Its macros and north, west and east pins keep their offsets from the north-west corner, as the specification requires in its Short outline section.
The place stage then reads the full outline's final DEF and gives every cell of the short netlist the place and size it has there.

* Heights are mapped piece by piece between the macro edges and the core edges of both floorplans. Above the south macro row this is a shift of 11.34 um, which is 42 rows, so every cell keeps its row orientation. The south band, 35.5 um in the full outline and 24.2 um here, is scaled. It held 90 cells in the full outline.
* Widths are not mapped, because both cores are 276.48 um wide.
* A cell takes the full outline's size where that is an equivalent cell (2,331 cells), since its place was made for that size.
* The 114 cells of the short netlist that the full DEF lacks go to the middle of their placed neighbours.
* Clock-tree, repair and hold buffers of the full DEF are not taken over.

The chains and the pin order stay the full outline's.
The distance from each flop to the next in its chain is then exactly the full outline's, 46.7 mm in all (3.47 um on average), against 220.5 mm in release 1.0.

After the start placement the stage runs the full outline's steps from the scan stitch on: port buffers (placed where the full outline has them), design repair, detailed placement and setup repair.
The setup repair aims at 160 ps, near the 167 ps that the full outline's placement left with ideal clocks.
Without that aim the repair stopped once no end failed, at 89 ps with ideal clocks, and the final setup slack at SS was 66.7 ps (run 1).

The full outline's timing-driven placement had put a buffer at the output of many flops whose loads lie far off.
Those flops' next chain member then sat on a short net.
The repair mends violations only, so in run 1 the far loads stayed on the flop. There, 820 flop outputs that also carry a scan input ran over 40 um of routed wire, against 511 in the full outline, and the scan-input wire came out 18% over the full outline's with the same chain links.
The place stage therefore buffers the other loads of such a flop output at the flop when its net spans over 40 um (96% of the full outline's scan-input nets are shorter).
This added 900 buffers, of which 709 survive the repairs.

Hold at the SRAMs
-----------------

With the derate, the worst hold paths at FF end on the banks' write data, launched by ``u_steering.write_data[*]``.
The clock-tree step hung each SRAM clock leaf buffer at the mean arrival of all registers at SS.
At FF this left the banks 22 to 25 ps behind their writers, and the hold repair padded 1,003 SRAM data pins with hold buffers (run 5).

The short outline now runs a clock-tree step of its own, which differs from the full outline's only in the MACRO LEAF BUFFERS part.
Each SRAM aims its late arrival at FF at the mean early arrival at FF of the registers in the fan-in of its inputs, since a hold check launches on the early arrival and captures on the late one.
Besides the three nearest feeds, the nets one level above them are tried.

* Aiming at the writers' arrival at SS moved the banks the wrong way (run 6), because at SS the writers arrive after the register mean at the tree stage.
* With the nets one level up tried behind a repeater only, 717 SRAM pins still needed hold buffers (run 8).
* With the nets one level up tried directly, 387 SRAM pins needed them (runs 7 and 9). The spread of the registers' clock arrivals at the tree stage stayed at 19 ps, against 18 ps in run 5.

Six of the ten SRAMs now hang within 3 ps of their writers at FF, by the tree stage's estimate.
Three banks (``g_buffer[0].u_buffer.g_bank[2]``, ``g_buffer[1].u_buffer.g_bank[1]`` and ``g_buffer[1].u_buffer.g_bank[2]``) found no feed nearer than 19 to 23 ps behind them, and the first carries the worst hold path.
``g_buffer[0].u_buffer.g_bank[3]`` hangs 23 ps before its writers, and its read paths still meet hold.

Worst hold paths at FF, from the flow's final report, with the SRAM derate:

.. list-table::
   :header-rows: 1

   * - run
     - slack (ps)
     - start, clock arrival (ps)
     - end, clock arrival (ps)
   * - 5
     - +4.6
     - ``u_steering.write_data[864]``, 162.2
     - ``g_buffer[1].u_buffer.g_bank[3]`` (``wd_in[96]``), 184.5
   * - 9
     - +4.2
     - ``u_steering.write_data[692]``, 163.8
     - ``g_buffer[0].u_buffer.g_bank[2]`` (``wd_in[180]``), 180.9
   * - 9
     - +5.1
     - ``u_steering.write_data[621]``, 162.9
     - ``g_buffer[0].u_buffer.g_bank[2]``, 180.9
   * - 9
     - +7.6
     - ``u_steering.write_row[28]``
     - ``u_decoder.u_tables.lane_base[9]``

The path of run 9 already holds a hold buffer::

    163.8 ^ u_steering.write_data[692]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    209.1 ^ hold9100/Y (BUFx2_ASAP7_75t_L)
    238.8 v g_buffer[0].u_buffer.g_bank[2].u_bank.u_macro/wd_in[180] (fakeram7_256x256)
    180.9 ^ g_buffer[0].u_buffer.g_bank[2].u_bank.u_macro/clk (fakeram7_256x256)
     55.0   library hold time
      4.2   slack (MET)

Runs
----

Every run was made with the release 1.0 inputs, the SRAM check derate and an empty ECO marker list, in a development build folder of its own, ``<development build>/N``. Runs 2 and 3 stopped after placement and were removed, and the others are kept::

    make DESIGN=tone_extractor_short BUILD=<development build>/9 \
      SHORT_NETLIST=build/tone_extractor/synth/tone_extractor.v \
      SHORT_CHAINS=build/tone_extractor/scan_chains.txt \
      SHORT_START_DEF=build/tone_extractor/final.def PNR_THREADS=8 final

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 1
     - placement from the full DEF, full outline's clock-tree step
     - scan-input wire +18.2%, setup at SS +66.7 ps
   * - 2
     - run 1 with an incremental timing-driven global placement
     - chain links 141.6 mm (10.5 um on average), stopped after placement
   * - 3
     - run 1 with the design repair planning every net's buffers
     - 195 more buffers, scan-input nets no shorter, stopped after placement
   * - 4
     - run 1 with the setup repair aimed at 160 ps
     - setup at SS +154.9 ps, scan-input wire +18.1%
   * - 5
     - run 4 with far flop loads buffered
     - scan-input wire -12.3%, 1,003 SRAM pins padded for hold
   * - 6
     - run 5, SRAM clocks aimed at their writers at SS
     - 1,019 SRAM pins padded
   * - 7, 9
     - run 5, SRAM clocks aimed at their writers at FF, nets one level up tried
     - 387 SRAM pins padded, the committed flow
   * - 8
     - run 7 with nets one level up tried behind a repeater only
     - 717 SRAM pins padded

Results
-------

Flow figures are from the final reports, and wire from ``scripts/wire_bound.py`` on the final DEFs.
Release 1.0 was timed without the SRAM check derate.

.. list-table::
   :header-rows: 1

   * - figure
     - full, release 1.0
     - short, release 1.0
     - short, run 1
     - short, run 9
   * - scan-input wire (mm)
     - 123.8
     - 248.8
     - 146.3
     - 107.2
   * - total wire (mm)
     - 882.5
     - 1,026.6
     - 873.6
     - 881.4
   * - setup at SS (ps)
     - +141.1
     - +87.7
     - +66.7
     - +145.5
   * - hold at FF (ps)
     - +8.1
     - +8.8
     - +5.2
     - +4.2
   * - SRAM pins behind a hold buffer
     - 229
     - 125
     - 622
     - 387
   * - SLVT share
     - 0.93%
     - 0.94%
     - not read
     - 3.62%
   * - utilization
     - 43.0%
     - 44.9%
     - not read
     - 44.7%

Run 9 routes with no violation reported by the router and no slew, capacitance or fanout violator.
Shift mode holds +7.4 ps at FF and +664.1 ps of setup at SS.

Wire check
----------

``make check-wire`` on the short outline compares its final DEF with the DEF it was placed from (``WIRE_FULL_DEF``, by default ``SHORT_START_DEF``).
It fails when the scan-input wire is more than 10% over the full outline's or the total wire more than 5% over it, and on a missing file, a DEF without routing or without an SI pin.
The full outline has no partner, so its ``CHECKS`` leave the check out and ``make check-wire`` on it fails.
Given release 1.0's short layout, the check fails::

    make DESIGN=tone_extractor_short BUILD=<development build>/wire-check \
      SHORT_START_DEF=build/tone_extractor/final.def CHECK_DEF=build/tone_extractor_short/final.def check-wire

    FIGURE short_scan_input_wire_um 248794.8
    FIGURE short_wire_um 1026595.6
    FIGURE scan_excess_pct 100.96
    FIGURE wire_excess_pct 16.33
    FAIL scan-input wire of the short outline is 101.0% over the full one's, more than 10%
    FAIL total wire of the short outline is 16.3% over the full one's, more than 5%

On run 9 it passes with -13.4% and -0.1%.

Open
----

* The default inputs are the full outline's ECO build, which is not built yet. The runs above used release 1.0's netlist, chains and final DEF, and the layout must be built again from the ECO build.
* Sign-off was not run on the new layout. Its DRC, frozen, timing and clock checks are still to come, and the ECO marker list stays empty until sign-off DRC has been run on it.
* Three banks still hang about 20 ps behind their writers at FF and need hold buffers (``g_buffer[0].u_buffer.g_bank[2]`` 17 ps in the final report).
* ``g_buffer[0].u_buffer.g_bank[3]`` now hangs 23 ps before its writers. Its clock lies further from the register mean than before, which sign-off's clock check has not seen yet.
* The SLVT share rose from 0.94% to 3.62% with the setup repair's aim, well within the 35% limit.

Release 1.1 layout
------------------

The committed flow then ran on release 1.1's inputs, the ECO's patched netlist, chains and final DEF, in ``build/``, with the route stage's SRAM hold checks taken 8 ps above the constraints' (``flow/route_short.tcl``, as in the full outline's ECO).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - short-r11-1
     - release 1.1's inputs, the route stage's SRAM hold margin
     - flow: setup at SS +153.1 ps, hold at FF +7.0 ps; scan-input wire 109.8 mm against the ECO's 124.4 mm (-11.8%), total wire 882.6 against 884.8 mm (-0.3%)
   * - so-short-1
     - whole sign-off of short-r11-1 (before ``--record``)
     - frozen (logic, pin order) passed; setup at SS +162.7 ps, hold at FF +6.3 ps; FAIL drc, one V0.M1.AUX.3 marker at (160.84, 131.89), and record (no entry of release 1.1 yet)
   * - so-short-eco-1 to -8
     - the cell under the marker moved by 1, 2, 3, 4, -1, -2, -3, -4 or 0 sites and only its nets routed again (the full outline's ECO stage)
     - the router left 5 to 6 opens at M1 pins of those nets in every try
   * - f1, f0
     - the move of 1 site east, and none, with every signal net routed afresh (``flow/eco_short.tcl``)
     - router clean; ``signoff --only drc`` passed on both (runs so-f1, so-f0); f1 is the committed setting, flow setup at SS +162.7 ps, hold at FF +7.1 ps, and make rebuilt the same final DEF (MD5 ``87e794b4...``)
