Release 1.4: spare cells, the routing trial and the metal-only patch
=====================================================================

We built A0 and A1 at commits ``63b5251`` to ``2d209cf``, and read them before the clean run.
The figures below are from those builds (runs a0-4, trial-2 and a1-4 in ``runs/runs.csv``), whose final DEFs the clean run rebuilt byte for byte (``runs/release_1_4.rst``).

Spare cells of A0
-----------------

``scripts/spare_plan.py`` set 28 cluster centres from the 13,491 registers of the low-power layout's placement (7,004 in the control units, 6,487 in the datapath, which counted a fifth each).
Each cluster holds 18 cells, placed and fixed in the floorplan around its centre: 504 cells, 1.03% of the 48,846 synthesised cells and 0.80% of the 62,911 placed cells without taps, fill and decaps.

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - INVx1
     - 56
   * - BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, NAND3x1, NOR3x1, XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, DFFHQNx1
     - 28 each
   * - TIEHIx1, TIELOx1
     - 28 each

The spare report on A0's final DEF (``make DESIGN=tone_extractor_a0 check-spares``) gives the distance from each control register to the centre of its nearest cluster:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - mean (um)
     - max (um)
   * - allocation build
     - 655
     - 10.6
     - 33.9
   * - allocation tables
     - 3,206
     - 9.8
     - 29.8
   * - allocation commit
     - 803
     - 8.7
     - 17.6
   * - decoder
     - 111
     - 14.2
     - 28.9
   * - APB registers
     - 861
     - 9.3
     - 18.5
   * - buffer control
     - 392
     - 11.9
     - 28.4
   * - classifier
     - 703
     - 10.0
     - 32.2
   * - pilot path
     - 273
     - 12.0
     - 32.8

Every one of the 7,004 control registers lies within 33.9 um of a cluster, under the specification's 40 um; the check failed as it should with the bound set to 20 um.
The cluster centres and every register's distance are in the check's CSV (``build/tone_extractor_a0/checks/spare_distances.csv``), which is not committed.

A first whole sign-off of A0 (signoff-a0-1) passed every check except the record row and DRC, whose one marker of rule V0.M1.AUX.3 at (256.47, 122.98) lay on an ordinary cell, not a spare.
Structure, equivalence, rtl, crossings and clocks all passed with the tied spares and their flip-flops, so sign-off accepts a spare flip-flop with a tied clock, and A0 keeps one per cluster.
An allowance for the spares (``constant_output`` on ``spare_*``) then failed the structure check as matching no finding (run a0-allow-1), so the configuration lists none and says why.
The equivalence proof of A0's final netlist against A0's RTL passed in 16 s with the spares in it.
Against release 1.3's RTL, which differs from A0's only in the version field's tie cells, the proof with A0's synthesis hints gave no answer after 13 minutes (run equiv-a0-13-1), since the hints follow A0's RTL. A0's final netlist is proved equal, register by register, to the low-power layout's synthesis of release 1.3's RTL, which is proved equal to that RTL (``make equiv-paired DESIGN=tone_extractor_a0 EQUIV_NETLIST=build/tone_extractor_a0/final.v PAIRED_GOLDEN=build/tone_extractor_lp/synth/tone_extractor.v`` and ``make equiv DESIGN=tone_extractor_lp``, both ``EQUIVALENT``, run equiv-a0-13-2).

A0's ECO stage moved the marker's cell one site east and routed its nets again, which left net5928 open at an M1 pin.
The same open stayed with the cell moved -1, 0 and +2 sites (runs a0-eco-1 to a0-eco-4), and with every net routed again after the move the stage closed with no violation.
A0 keeps that setting, which belongs to its own placement: SS setup +137.8 ps, FF hold +7.5 ps (shift mode +7.2 ps at SS), from the final stage's report.

Routing trial
-------------

The trial (``flow/metal_trial.tcl``) moves three spare inputs in clusters 05, 12 and 20 from one tie cell to the other, a change of no function, on A0's routed database.
The method of ``scripts/metal.mk``: the connections are changed on the database, a scratch session read from the patched DEF turns every other routed net into special wiring with its exact shapes, routes only the nets whose pins changed, and their wiring is spliced into the patched DEF, which is read back for the final outputs.

.. code-block:: text

   def_splice: 6 nets take their wiring from build/tone_extractor_a0_trial/metal_routed.def
   PASS  frozen       3 of 3 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

Six nets changed their pins (the two tie nets of each cluster), and sign-off counted six rerouted: the router moved no neighbour.
The final stage's timing equalled A0's to the tenth of a picosecond.
A1's goal on ``nets_rerouted`` is therefore the number of nets its patch changes, with none for neighbours.

The patch
---------

``flow/eco_points.py`` simulated A0's final netlist and the synthesis of release 1.4's RTL with 32,768 random patterns, the SIG-B code bytes drawn three times in four from the codes of 242, 484 and 996-tone RUs (114 and 115 weighted up) and the build state three times in four in SIGB.
Six registers differ: ``present[65]``, ``present[66]`` and ``present[67]`` (the two 484-tone RUs and the 996-tone RU), ``reject``, and ``state[0]`` and ``state[1]`` of the allocation build.
The kept tie of ``ID`` bit 8 moves its one load to the nearest spare tie-high.

.. code-block:: text

   rectify _049159_ (1 loads) with new _049109_: 891 wrong values mended, 3 gates
   rectify _048622_ (2 loads) with one, together with the next or last: 129 wrong values mended, 0 gates
   rectify _020762_ (3 loads) with zero, together with the next or last: 129 wrong values mended, 0 gates
   rectify _049147_ (1 loads) with new _049098_: 265 wrong values mended, 2 gates
   rectify _049152_ (1 loads) with new _049104_: 252 wrong values mended, 2 gates
   rectify _048647_ (2 loads) with zero, together with the next or last: 24 wrong values mended, 0 gates
   rectify _048624_ (2 loads) with one, together with the next or last: 24 wrong values mended, 0 gates
   rectify _048641_ (2 loads) with zero, together with the next or last: 45 wrong values mended, 0 gates
   rectify _048625_ (2 loads) with zero, together with the next or last: 45 wrong values mended, 0 gates
   rectify _048648_ (1 loads) with old _048633_: 51 wrong values mended, 0 gates
   simulation: every register input and output of the patched netlist equals the new netlist's in 32768 patterns

The error path needs no gate: the users-mismatch signals of A0's decode (subchannel pairs 0-1, 0-2, 0-3, 1-2, 1-3 and 2-3) take constants that say "no mismatch", and one input of the 996-tone check takes an existing net in place of its users term.
The three presence bits each take a small cone (the users of the RU's other subchannels ORed in), which synthesis mapped onto 9 spare cells, six in cluster 06 and three in cluster 03, 153 um from the centres of their connections in all.
The patch changes 45 connections and 33 nets, and its report (``build/tone_extractor_a1/patch.txt``) lists each connection and spare.
A first version passed an existing net through a spare buffer; a point whose new function is an existing net in its own polarity now takes that net directly.

The proof ran before routing: release 1.4's synthesis against its RTL (``make DESIGN=tone_extractor_a1 equiv``), then the patched netlist against that synthesis, register by register (``make equiv-paired``), both ``EQUIVALENT``.
The search was not right at once:

* Cut at the registers alone, without rectification, the patch took 55 gates. Rectifying one point at a time took it to 37, and fitting gates of two existing nets to 11 gates.
* That 11-gate patch fitted a gate to three decided values and passed simulation with 8,192 patterns, but the paired proof found it ``NOT-EQUIVALENT`` at ``state[0]``, ``state[1]`` and ``reject``, with a spare NOR2 fed by an unrelated register as the suspect. Every fit now needs 32 decided patterns of each value, and the patterns were raised to 32,768.
* The error path then took a 13-gate cone and missed setup at SS by 249 ps, through five spares in clusters 00 to 02. Two error terms flagged each mixed-users case, so no single point mended it; pairs of constant points found the six mismatch signals.

A1
--

A1's routing splices 33 nets, the 33 that the patch changed. The final stage reports SS setup +127.6 ps (A0: +137.8 ps) and FF hold +7.5 ps (A0's), so the worst path at SS is now a patched one: from a SIG-B code register through the 996-tone check, whose rewired input (``_083953_/B1``, now on ``_048633_``) lengthens it, into ``state[0]``, with 127.6 ps to spare. No patched path is near the hold bound.
The mask list (``make DESIGN=tone_extractor_a1 check-masks``) compares A1's GDS with A0's layer by layer:

.. code-block:: text

   48 layers compared, 13 differ:
      19/0   M1 drawing               metal or via
      20/0   M2 drawing               metal or via
      21/0   V1 drawing               metal or via
      25/0   V2 drawing               metal or via
      30/0   M3 drawing               metal or via
      35/0   V3 drawing               metal or via
      40/0   M4 drawing               metal or via
      45/0   V4 drawing               metal or via
      50/0   M5 drawing               metal or via
      55/0   V5 drawing               metal or via
      60/0   M6 drawing               metal or via
      65/0   V6 drawing               metal or via
      70/0   M7 drawing               metal or via
   mask_list: PASS only metal and via layers differ

V0 and every layer below M1 are unchanged. The list failed as it should on A0's GDS against the low-power layout's, whose cells stand elsewhere (run masks-2).

Not done or not checked
-----------------------

* The patch search is a heuristic on random patterns; the paired proof, not the simulation, establishes A1's function.
* A spare flip-flop's clock is tied; a patch that needs one would join it to the nearest leaf net, which this fix did not need and no run has tried.
* The mask list digests each layer through the cell tree, so a layer whose shapes were split differently with the same union would be listed as changed. No such case arose.
