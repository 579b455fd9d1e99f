Release 1.3
===========

Release 1.3 adds the low-power layout ``tone_extractor_lp`` to release 1.2's three layouts, and makes ``rtl/`` release 1.3's RTL with release 1.1's made from it by a reverse patch.
Its first clean run, rel13-1 of commit ``5b50b43``, left the low-power layout open on the mutant check alone.
The bench was then extended (``runs/mutants_lp_2.rst``), with no change to the RTL or to any layout, and release 1.3 is the build of commit ``248d034``, from the clean run rel13-2.

Clean run rel13-2
-----------------

We cloned ``248d034`` into a fresh folder, placed the locked files beside it, and then ran ``make signoff`` once, uninterrupted (run rel13-2).
It took 6,170 s (103 minutes) and exited with status 0.
CI (``.ci/run`` on a second fresh clone of the same commit, with only PATH and an empty HOME) ran beside its first layouts and passed 16 of 16 steps in 1,035 s (run ci-13c).
CI on the clean clone of ``7af25bd``, the commit that records this run, passed 16 of 16 steps in 1,324 s, alone on the machine (run ci-13d).

1. Release 1.1's and release 1.0's sources from the reverse patches, release 1.0's full outline to GDS, release 1.1's synthesis and the ECO, the short outline, the speed grade and the low-power layout, each from synthesis, and the views of the four release layouts.
2. ``make digests``, with the low-power layout's digest recorded from rel13-1::

       build/tone_extractor/final.def: OK
       build/tone_extractor_eco/final.def: OK
       build/tone_extractor_short/final.def: OK
       build/tone_extractor_fast/final.def: OK
       build/tone_extractor_lp/final.def: OK

3. ``signoff run --record`` on each layout, one after the other, the lock check passing in each (``0 of 3 locked files are missing or changed``)::

       SIGNOFF PASS tone_extractor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   These are runs signoff-eco-6, signoff-short-10, signoff-fast-3 and signoff-lp-2.
   The recorded figures of ``runs/signoff.csv`` did not change.
4. The project's own checks passed on all four layouts.

The function checks on the extended bench:

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all
     - mutants, control
     - lines / branches
     - gate simulation
   * - signoff-eco-6, signoff-short-10, signoff-fast-3 (release 1.1's RTL)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 98.8% / 97.5%
     - 24 of 24 runs on each layout's two netlists
   * - signoff-lp-2 (release 1.3's RTL)
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 98.8% / 97.3%
     - 24 of 24

The survivors on release 1.3's RTL are 7 and 28 and control 92, 98 and 100, each listed with its reason in ``runs/mutants_lp_2.rst``. On release 1.1's RTL they are 8 and control 108, the same two as in signoff-eco-5.
Every layout's bench reports a latency of 10 cycles and a symbol of 512 cycles on the RTL and in gate simulation.

Release runs rel13-2
--------------------

``signoff run --release`` then ran on each configuration against the record, on the layouts of rel13-2, one after the other, alone on the machine::

    SIGNOFF PASS tone_extractor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are runs release-eco-6, release-short-6, release-fast-3 and release-lp-2, of 1,078, 1,017, 1,166 and 1,064 s.
In each the lock check passed and the record check found 17 of 17 recorded figures within its bounds.

First clean run rel13-1
-----------------------

We cloned ``5b50b43`` into a fresh folder and ran ``make signoff`` once, uninterrupted (run rel13-1).
It took 5,672 s (95 minutes) and exited with status 0.
CI (``.ci/run`` on a second fresh clone of the same commit, with only PATH and an empty HOME) ran beside it during its first 17 minutes and passed 16 of 16 steps in 1,008 s (run ci-13). It passed again alone on a fresh clone of ``f511d45``, which adds only records, documents and the digest list, in 985 s (run ci-13b).

1. Release 1.1's and release 1.0's sources from the reverse patches, release 1.0's full outline to GDS, release 1.1's synthesis and the ECO, the short outline, the speed grade and the low-power layout, each from synthesis, and the views of the four release layouts.
2. ``make digests``::

       build/tone_extractor/final.def: OK
       build/tone_extractor_eco/final.def: OK
       build/tone_extractor_short/final.def: OK
       build/tone_extractor_fast/final.def: OK

3. ``signoff run --record`` on each layout, one after the other::

       SIGNOFF PASS tone_extractor_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_short: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF OPEN tone_extractor_lp (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

   These are runs signoff-eco-5, signoff-short-9, signoff-fast-2 and signoff-lp-1.
   The lock check needs the locked files beside the clone, which we placed there only after the first two runs had started, so it was not applicable in those two; it passed in the other two and in every ``--release`` run below.
   The record added the low-power layout's 15 rows to ``runs/signoff.csv`` and left the others as they were.
4. The project's own checks passed on all four layouts, among them the low-power layout's clock-gate shares on the RTL and the final netlist with every SRAM clock traced to its own gate, and its standard-cell power::

       PASS standard cells draw 22.63 mW, 66.4% of the base's 34.08 mW, within 85%

The three released layouts are byte for byte their release digests, so their sign-off figures are release 1.2's.
The low-power layout's final DEF is byte for byte that of run lp-2 (SHA-256 ``1a48a0f5238095ef...``), so every figure of ``runs/lp_1.rst`` holds for this run.
The only open item is the mutant check on release 1.3's RTL, 25 of 30 caught against 26 (``runs/mutants_lp_1.rst``).

Release runs rel13-1
--------------------

``signoff run --release`` then ran on each configuration against the record, on the layouts of rel13-1, one after the other, alone on the machine::

    SIGNOFF PASS tone_extractor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL tone_extractor_lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

These are runs release-eco-5, release-short-5, release-fast-2 and release-lp-1, of 853, 840, 876 and 940 s.
A release run takes no open item, so the low-power layout's fails on the mutant check alone, with the same draw and the same five survivors; its lock and record checks passed (17 of 17 recorded figures within 2%).

Low-power layout figures
------------------------

From signoff-lp-1 and the own checks of rel13-1, against release 1.1's full outline (signoff-eco-5, equal to rel12-2's).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tone_extractor_lp``
     - ``tone_extractor`` (release 1.1)
   * - power at the workload, SS (mW)
     - 68.52
     - 100.02
   * - standard cells, power less macro power (mW)
     - 22.63 (66.4%)
     - 34.08
   * - SRAM view, fixed macro power apart (mW)
     - 12.69
     - 32.74
   * - setup, func, SS / TT / FF (ps)
     - +133.3 / +214.0 / +252.5
     - +149.1 / +226.8 / +262.8
   * - hold, func, SS / TT / FF (ps)
     - +17.4 / +11.7 / +6.0
     - +10.1 / +15.1 / +5.8
   * - setup, shift, SS / TT / FF (ps)
     - +677.6 / +745.6 / +782.4
     - +676.5 / +746.1 / +784.7
   * - static drop at SS
     - 1.43% (9.0 mV)
     - 2.22% (14.0 mV)
   * - SLVT share
     - 0.66% (420 of 63,488 cells)
     - 0.93% (571 of 61,560)
   * - clock-tree pin slew, rx_clk, SS / TT / FF (ps)
     - 58.3 / 39.0 / 35.5
     - 48.7 / 38.2 / 33.4
   * - register skew / port register skew (ps)
     - 22.8 / 16.2
     - 18.1 / 9.0
   * - wire (mm)
     - 907.3
     - 884.8
   * - utilization
     - 43.2%
     - 43.0%
   * - synthesized cells / registers / clock gates
     - 49,349 / 13,491 / 30
     - 49,036 / 13,485 / 5
   * - latency, symbol period (RTL and final netlist)
     - 10 cycles, 512 cycles
     - 10 cycles, 512 cycles
   * - line / branch coverage, mutants all / control
     - 98.8% / 97.3%, 83.3% / 80.0% (93.3% / 85.0% with the extended bench)
     - 98.8% / 97.5%, 96.7% / 95.0%
   * - pins against release 1.1's full outline
     - 0 of 1,746 moved
     - (the reference)

What was not run
----------------

- No silicon and no timing view of a real SRAM: SRAM timing, power and drop rest on the kit's typical-only views and the specification's macro power, so they are estimates, and the SRAM view's share of the saving rests on that view charging an idle clock edge as much as an access.
- DRC checks sign-off's sample of windows, not the whole die.
- Power was judged on the routed layout only, never at global route.
- Survivor 28's reason rests on an argument and a probe of the mutated RTL, not on a formal proof (``runs/mutants_lp_2.rst``).
