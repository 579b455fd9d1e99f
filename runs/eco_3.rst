Functional ECO of release 1.1 on the full outline
=================================================

Release 1.1 changes how the rx interrupt causes cross to apb_pclk and raises the ID version to 2 (``eco/rtl.patch``).
It reaches the full outline as a functional ECO on release 1.0's routed database, made by ``make eco-final`` (``scripts/eco.mk``, ``flow/eco_cones.py``, ``flow/eco_function.tcl``); the specification describes the method in its Functional ECO section.
The runs below were made in the working copy ahead of the commits named; the clean run of the release is in ``runs/release_1_1.rst``.

Release 1.0 as the start
------------------------

``make release-1.0`` rebuilt release 1.0's full outline from the committed files, netlist included, and its final DEF had the SHA-256 digest recorded for release 1.0 (``eco/release_1_0_final_def.sha256``, ``8894eb28...``; MD5 ``7d1fcf443e28...`` as in ``runs/release_1.rst``).
It did so again after the synthesis script began to take its file list from make.

The patch
---------

Synthesis of the patched RTL gave 49,046 cells with 13,485 registers, 9 more than release 1.0.
The cone comparison of the two netlists found:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers whose next state the change alters (``eco/registers.txt``): the three toggles, ``apb_prdata[8]`` and ``apb_prdata[9]``
     - 5
   * - new flip-flops: three pending flags, three two-flop synchronisers of the returned toggles
     - 9
   * - gates copied, every other part of the cones reused from release 1.0
     - 151
   * - gates swept from the old cones (19 each for the two ``apb_prdata`` bits, 2, 4 and 2 for the toggles)
     - 46
   * - other inputs whose cones synthesis restructured, left to the equivalence proof
     - 5,517

A first digest counted each cell's full name, and every output port then differed, by threshold flavour alone; a second still counted swapped like pins as a change.
The digest now counts a cell's function and sorts the inputs of symmetric pins. The 5,517 inputs that still differ were restructured by synthesis, and they are left to the equivalence proof rather than copied.
The patched synthesized netlist (``patched.v``) is equivalent to the patched RTL (``make equiv`` of it, 14 s, EQUIVALENT).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result (flow's final report unless named)
   * - eco-1
     - timing repair's own hold pass with a 5 ps margin, released cells locked
     - 1,376 hold buffers for 2 endpoints short of the margin
   * - eco-2
     - the same with the SRAM hold checks derated to 1.20 instead of a margin
     - 411 buffers for 2 endpoints: once the repair had changed a net it estimated the nets it touched from placement, and strung buffers on paths that met hold in release 1.0's extraction
   * - eco-3
     - one buffer in front of each endpoint short at FF, a round at a time
     - 2 buffers; but setup at SS fell from +141.1 to +87.7 ps on ``u_rx_rst/stage2`` to ``u_buffer_control.row[22]``: four new loads on the rx reset's unbuffered root took its slew to 98 ps
   * - eco-4
     - each new cell's input moves to the nearest copy of its signal through buffers or inverter pairs
     - 26 inputs moved; setup at SS +141.2 ps, hold at FF +5.3 ps with the derated SRAM checks
   * - so-eco-1
     - whole sign-off of eco-4
     - SIGNOFF FAIL on ``frozen`` alone (46 removed cells, 9 flip-flops added to the tree, none excepted yet) and ``record`` (no entry yet); hold at FF +2.4 ps, ``u_steering.write_data[290]`` to ``g_buffer[0].u_buffer.g_bank[1]``, 2.9 ps below the flow's figure; DRC clean
   * - eco-5
     - SRAM hold checks in the repair 8 ps above the constraints' (derate 1.26)
     - 8 SRAM pins buffered; setup at SS +141.2 ps, hold at FF +8.1 ps; 168 cells added, 46 removed, 317 nets routed again
   * - so-eco-frozen
     - ``signoff run --only frozen`` of eco-5, each swept gate and new flip-flop excepted with its reason
     - PASS; ``cells_added`` 168, ``cells_removed`` 46, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 4,891

The router moves the wires of neighbouring nets to make room for the 317 nets routed afresh, which sign-off counts among the 4,891 rerouted nets.
No released cell moved or changed size.
