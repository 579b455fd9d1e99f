One flow script per stage for every layout
==========================================

The tone extractor is laid out in three layouts: the full outline, the short outline and the 1.28 GHz speed grade (``tone_extractor_fast``).
Until now the short outline ran copies of the full outline's place, clock-tree, route and ECO scripts, each with its own changes, so a fix to one stage reached only one outline.
We merged each pair into one script per stage (``flow/place.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl``) and removed the copies.

Each difference is now a setting.
The full outline's settings (``flow/tone_extractor.tcl``) hold the full outline's behaviour, and every layout's settings source them and set their own values, grouped by stage.
The speed grade takes the full outline's values.
A stage branches on a setting only where the layouts differ, and with the full outline's values each script runs the same commands in the same order as before.

Settings
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - full outline
     - short outline
   * - place
     - ``place_from_start_def``
     - 0 (global placement)
     - 1 (the ECO build's final DEF and scan chains)
   * - place
     - ``flop_output_split_length``
     - 0 (no split)
     - 40.0 um
   * - place
     - ``place_setup_margin``
     - 0 ps
     - 160 ps
   * - clock tree
     - ``macro_clock_aim``
     - ``registers`` (mean of all registers)
     - ``writers`` (mean of the registers that write the SRAM)
   * - clock tree
     - ``macro_clock_corner``
     - SS
     - FF
   * - clock tree
     - ``macro_clock_gap``
     - 25 ps
     - 15 ps
   * - clock tree
     - ``macro_clock_parent_feeds``
     - 0 (nets one level up behind a repeater only)
     - 1
   * - route
     - ``sram_hold_derate``
     - none (the constraints')
     - 1.26
   * - ECO
     - ``eco_route_every_net``
     - 0 (the nets at the markers)
     - 1
   * - ECO
     - ``eco_slew_margin``
     - none (no slew repair)
     - 20%

The short outline's start DEF and chains are still named by make (``SHORT_START_DEF`` and ``SHORT_CHAINS``, passed to the place stage as ``START_DEF`` and ``START_CHAINS``), and they stay inputs of its place stamp with the netlist.
The setting ``scan_chains_of`` was empty in every layout and gave way to ``place_from_start_def``.
Make's per-stage overrides for the short outline are gone.

Every layout's stage stamps now hash the full outline's settings as well as its own.
Before, the ECO's and the speed grade's stamps held only their own settings file, so a change of the shared settings did not rerun their stages.

Digests
-------

The three layouts were built in ``build/``, which held run rel11-3's build, first on the unmerged scripts (fm-0) and then on the merged ones (fm-2).
The constraints and stamps had changed on the start commit (``e8d821a``), so fm-0 reran every stage, both syntheses included.
fm-2 reran every layout stage, the ECO's own stages among them, and neither synthesis.
The required digests are those of run rel11-3's final DEFs.

.. list-table::
   :header-rows: 1

   * - layout
     - make
     - SHA-256 of the final DEF (rel11-3)
     - before, ``e8d821a`` (fm-0)
     - after, ``ce70f0d`` (fm-2)
   * - release 1.0, full outline
     - ``release-1.0``
     - ``8894eb28c313b9af43d790453a0721885fe9d14d60f050321a1591bf3ea0ed2b``
     - same
     - same
   * - release 1.1, full outline's ECO
     - ``eco-final``
     - ``782dd01ccc87f8b1410897a87540e028ff1d5f48b8203096879ce1ab04d6efab``
     - same
     - same
   * - release 1.1, short outline
     - ``short-final``
     - ``c6205af680a7041e194ce42bd639b69ed3118debd9ba2b0d7b50a07fd0923237``
     - same
     - same

Beyond the final DEFs, the floorplan, place, clock-tree, route and ECO DEFs of the full and short outlines were byte for byte the same before and after.
Run fm-1, the merge before the settings' comments were reworded, gave the same DEFs.
Apart from run times and file digests, the logs differ only in the clock-tree stage's line for each SRAM leaf buffer, whose wording changed::

    macro_clock_buffer_0: BUFx8_ASAP7_75t_L from clknet_4_5_0_rx_clk through 0 repeaters , 0.3 ps from the writers' mean of 169.3 ps at FF
    macro_clock_buffer_0: BUFx8_ASAP7_75t_L from clknet_4_5_0_rx_clk through 0 repeaters , 0.3 ps from the aim of 169.3 ps at FF

and the short outline's place stage still reports ``Start placement: 49121 cells placed ... 2329 of them resized`` and ``Flop outputs: 902 split from their far loads``.
Release 1.0 took 149 s before and 180 s after, the ECO 59 s and 69 s, and the short outline 328 s and 399 s, on a machine shared with other jobs.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - run
     - make
     - result
   * - fm-fast-place
     - ``DESIGN=tone_extractor_fast place``
     - synthesis, floorplan and placement at 781.25 ps ran through; setup slack +63.2 ps with ideal clocks, 42% utilization (not judged here)
   * - fm-ci-flow
     - ``ci-flow``
     - ``Checks passed: constraints, 10 macros, supplies`` and ``floorplan checks passed``
   * - fm-short-ci-flow
     - ``short-ci-flow``
     - ``Checks passed: constraints, 10 macros, supplies`` and ``floorplan checks passed``

Not run
-------

* ``make ci``, the views, the project's own checks and sign-off were not run. No layout changed, so the sign-off runs of rel11-3 stand.
* The speed grade ran through placement only.
* The layouts were not built from a clean clone.
* With ``macro_clock_aim registers`` the SRAM pin's arrival is the latest of all corners, as the full outline's step always took it, and only the register mean follows ``macro_clock_corner``. A layout that aims at the register mean at another corner than SS would compare two corners.
* The records of earlier runs still name the short outline's former scripts (``flow/route_short.tcl``, ``flow/eco_short.tcl``), as they stood when those runs were made.
