Speed grade: first layouts at 781.25 ps
=======================================

The speed grade ``tone_extractor_fast`` is release 1.1's RTL laid out afresh with ``rx_clk`` at 781.25 ps, in the full outline's floorplan, pins and power grid.
Its settings (``flow/tone_extractor_fast.tcl``) source the full outline's and set the period, the SRAM clock aim, the SRAM hold margin of the route stage, an empty list of DRC markers and the ECO stage's slew repair.
Reading release 1.1's layout at the new period (``runs/fast_paths_1.rst``, run fp-1) found no class of paths below zero, so no run moved a macro or a pin.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - SS setup, router / sign-off (ps)
     - FF hold, router / sign-off (ps)
     - result
   * - fast-1
     - the full outline's settings with the period and no DRC markers
     - +37.3 / +52.8
     - +7.3 / +6.9
     - timing, clocks, electrical, DRC and LVS passed; synthesised from release 1.0's ``rtl/`` by mistake
   * - fast-2
     - release 1.1's RTL; SRAM clocks at their writers' arrival at FF and SRAM hold repaired 8 ps above the constraints, as in the short outline
     - +50.4 / +61.2
     - +7.8 / +7.7
     - FAIL electrical: slew at 11 scan enable pins
   * - fast-3
     - the ECO stage's slew repair on extracted wires with the test pins free (20% margin)
     - +50.8 / see below
     - +7.8 / see below
     - electrical, slack, routing and DRC passed (fast-3-check)

Every run reached the router's final stage with no global-route overflow (every gcell edge over the adjusted capacity still had free tracks) and no detailed-route violation.
Placement and the tree took under a minute, and each run to GDS about four minutes on 8 threads.

fast-1
------

The first run took the full outline's settings as they were and ended with +37.3 ps at SS in the router's own report and +52.8 ps at sign-off (``--only slack,clocks,electrical,sdc,constrained,frozen``).
Its whole sign-off run then failed the lock, the gate-level simulation, the RTL comparison and the crossings check: ``rtl/`` still held release 1.0 at that commit, and the run had synthesised it (``register 000 reads 54580103, expected 54580203`` in the bench run ``errors``).
It also failed power and IR drop::

    fail period/rx_clk: the workload test=workload,seed=1 runs rx_clk at 0.892 ns, and the mode func signs it off at 0.78125 ns; pass the bench that period in power.workload

The bench takes its rx_clk period from ``+period_ns``, so the speed grade's sign-off configuration names the workload run with ``+period_ns=0.78125``.
The same run's DRC, LVS, placement, grid and routing checks passed.

fast-2
------

With release 1.1's RTL in ``rtl/`` the netlist is the one that the speed grade must carry.
Hold at FF was the thin figure of release 1.1 (+5.8 ps in the full outline) and the period does not change it, so this run hung the SRAM clock leaves at their writers' arrival at FF and repaired SRAM hold with 8 ps of margin, the short outline's settings.
Hold at FF rose to +7.7 ps at sign-off and setup at SS to +61.2 ps.
Sign-off then failed on slew::

    fail slew/func/SS: 11 pins over; worst u_fft_input.open$_SDFFE_PP0P_/SE 0.3448 ns (at most 0.32), u_fft_input.count[0]$_SDFFE_PP0P_/SE 0.3448 ns (at most 0.32)

These are scan enable pins, on a net that the functional constraints hold constant, so the router's repairs never saw its slew.
The short outline had met the same kind of miss on a test_mode net in release 1.1 and repairs its routed wires with the test pins free in its ECO stage.

fast-3
------

The ECO stage now runs that repair wherever a layout sets a slew margin, not only after a DRC marker moved cells, and the speed grade sets 20%.
The repair changed 17 nets (the test_mode and scan enable trees among them), which were routed again.
The released layouts do not set the margin without markers, so their stages run as before.
``signoff run --only electrical,slack,drc,routing`` on fast-3 passed every item.

.. list-table:: Project checks on fast-3
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - 16 chains, 13,485 flip-flops
   * - four-state reset
     - pass on RTL and final netlist
   * - reset run from a known start at 0.78125 ns
     - BENCH PASS on RTL and final netlist
   * - utilization
     - 43.00%
   * - SLVT share
     - 0.48% (292 of 61,148 cells)
   * - clock-tree slew, rx_clk, SS / TT / FF
     - 57.5 / 39.2 / 35.9 ps (limit 60)
   * - pins against release 1.1's full outline
     - 0 of 1,746 moved

The final figures of the speed grade come from the release run, ``runs/release_1_2.rst``.
