Release 1.0 of both outlines
============================

Release 1.0 rests on three sets of runs, each from a clean clone of the repository with no ``build/`` folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - signoff-7, signoff-short-2
     - ``a5dbea1``
     - ``make signoff``
     - both outlines SIGNOFF PASS, recorded in ``runs/signoff.csv``; the own checks passed but for the views check, which failed once on each outline (``runs/views_1.rst``)
   * - release-1, release-short-1
     - ``a5dbea1``
     - ``signoff run signoff/<outline>.toml --release`` on the layouts of signoff-7
     - SIGNOFF PASS on both, the record check among them: 29 checks passed for the full outline and 30 for the short one, and antenna, rebuilt, levels and faults had nothing to judge (frozen too, in the full outline)
   * - signoff-8, signoff-short-3
     - ``df306f7``
     - ``make signoff``
     - both outlines SIGNOFF PASS with the figures of the record, and every own check passed on both outlines, the views check included; 63 minutes

Between ``a5dbea1`` and ``df306f7`` only the views, their check, the documents and the record changed, and the layouts of both outlines came out the same (the full outline's final DEF had the same MD5 sum, ``7d1fcf443e28...``, in both clean runs).

Sign-off
--------

.. list-table:: release-1 and release-short-1
   :header-rows: 1

   * - figure
     - ``tone_extractor`` (release-1)
     - ``tone_extractor_short`` (release-short-1)
   * - setup slack, func, SS / TT / FF (ps)
     - +149.0 / +227.3 / +263.4
     - +106.6 / +239.5 / +272.9
   * - hold slack, func, SS / TT / FF (ps)
     - +10.5 / +15.3 / +5.1
     - +23.9 / +13.8 / +7.6
   * - setup / hold slack, shift, worst corner (ps)
     - +676.8 / +5.1
     - +633.4 / +7.6
   * - static IR drop at SS
     - 2.22% (14.0 mV)
     - 2.62% (16.5 mV)
   * - power at SS, workload (mW)
     - 100.0
     - 102.0
   * - clock pin slew at TT / port skew (ps)
     - 32.0 / 9.0
     - 32.2 / 12.7
   * - DRC markers beyond the stock rules
     - 0
     - 0
   * - die area (um2)
     - 78,848.6
     - 75,664.4
   * - placed cells, as sign-off counts them
     - 61,438
     - 62,240

Own checks
----------

In the clean ``make signoff`` of ``df306f7`` (``make checks`` on each outline), every check passed on both outlines:

.. list-table::
   :header-rows: 1

   * - check
     - ``tone_extractor``
     - ``tone_extractor_short``
   * - scan flush through every chain
     - 16 chains, 13,476 flops, 1,982 shift cycles
     - 16 chains, 13,476 flops, 1,982 shift cycles
   * - four-state reset simulation
     - pass on the RTL and the final netlist
     - pass on the RTL and the final netlist
   * - utilization (``scripts/utilization.py``)
     - 43.02%, sized for 42%
     - 44.94%, at most 48%
   * - SLVT share
     - 0.93% (571 of 61,438 cells)
     - 0.94% (585 of 62,240 cells)
   * - clock trees, worst tree pin at SS / TT / FF against 60 ps
     - 48.7 / 38.2 / 33.4 ps
     - 54.1 / 38.9 / 33.9 ps
   * - pins against the full outline
     - the reference
     - 0 of 1,746 moved
   * - bench figures, latency / symbol cycles
     - 10 / 512 on the RTL and the final netlist
     - 10 / 512 on the final netlist
   * - views
     - 83 of 83 items
     - 83 of 83 items

CI (``make ci``) passed on a clean clone of ``df306f7``: 7 steps passed and none failed, in 13.5 minutes while the clean ``make signoff`` shared the cores.

Checks seen to fail
-------------------

The own checks that changed for this release were each seen to fail once on a bad input:

* ``scripts/bench_figures.py``, before the short outline had a sign-off run: ``FAIL tone_extractor_short: missing build/signoff/tone_extractor_short/report.json``.
* The four-state reset simulation of a netlist, on a copy of the full outline's final netlist with ``lane_valid[0]`` left undriven: ``rx control output unknown: lane_valid 000z ...`` and ``RESET X FAIL: 455 unknown samples``.
* ``scripts/clock_tree.py`` and the floorplan check's outline items: ``runs/clock_tree_2.rst`` and ``runs/short_outline_1.rst``.
* ``scripts/check_views.py``: ``runs/views_1.rst``.

What was not run
----------------

* The DRC deck ran on 169 of the full outline's 841 windows and 157 of the short outline's 783, as sign-off draws them; the rest of the die was not checked by the deck.
* The SRAMs are black boxes with no layout, so DRC and LVS took them as their LEF pins.
* No silicon or chip-level run exists. The chip-level figures in the integration notes rest on assumed bump sites and on the typical-only SRAM views.
