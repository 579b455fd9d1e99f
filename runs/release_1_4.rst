Release 1.4
===========

Release 1.4 adds the base layout ``tone_extractor_a0`` with spare cells and its metal revision ``tone_extractor_a1``, which fixes the SIG-B decode of codes 114 and 115, to release 1.3's four layouts, and makes ``rtl/`` release 1.4's RTL with A0's and release 1.3's made from it by reverse patches.
How A0's spares, the routing trial and A1's patch came about is in ``runs/metal_1.rst``.
Release 1.4 is the build of commit ``f7a2a6e``, from the clean run rel14-1.

Clean run rel14-1
-----------------

We cloned ``f7a2a6e`` into a fresh folder, placed the locked files beside it (``signoff lock``: ``LOCK PASS``), and then ran ``make signoff`` once, uninterrupted (run rel14-1).
It took 13,020 s (217 minutes) and exited with status 0.
CI (``.ci/run`` on a second fresh clone of the same commit, with only PATH and an empty HOME) ran beside its first layouts and passed 21 of 21 steps in 2,130 s (run ci-14b).

1. The sources of A0, release 1.3, release 1.1 and release 1.0 from the reverse patches; release 1.0's full outline to GDS, release 1.1's synthesis and the ECO, the short outline, the speed grade, the low-power layout and A0, each from synthesis; A1's patch, its two proofs before routing and its metal-only route; the views of the six layouts.
2. ``make digests``, with A0's and A1's digests recorded before the run from the builds of ``runs/metal_1.rst``::

       build/tone_extractor/final.def: OK
       build/tone_extractor_eco/final.def: OK
       build/tone_extractor_short/final.def: OK
       build/tone_extractor_fast/final.def: OK
       build/tone_extractor_lp/final.def: OK
       build/tone_extractor_a0/final.def: OK
       build/tone_extractor_a1/final.def: OK

3. The routing trial on the run's A0, and its frozen check (run trial-3)::

       PASS  frozen       3 of 3 items passed
       SIGNOFF PARTIAL tone_extractor_a0_trial (not signed off): 1 passed; ...

4. ``signoff run --record`` on each layout, one after the other, the lock check passing in each (``0 of 3 locked files are missing or changed``)::

       SIGNOFF PASS tone_extractor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_a0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   These are runs signoff-eco-7, signoff-short-11, signoff-fast-4, signoff-lp-3, signoff-a0-2 and signoff-a1-2.
   The recorded figures of the four earlier layouts in ``runs/signoff.csv`` did not change, and A0's and A1's rows were added.
5. The project's own checks passed on all six layouts, A0's and A1's spare report and A1's mask list among them.

A1's frozen check and goals in signoff-a1-2::

    PASS  frozen       3 of 3 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33 ...
    PASS  goals
            cells_added: pass 0 (at most 0)
            cells_removed: pass 0 (at most 0)
            cells_moved: pass 0 (at most 0)
            nets_rerouted: pass 33 (at most 33)

The function checks on the extended bench, from the record runs:

.. list-table::
   :header-rows: 1

   * - RTL
     - layouts
     - line / branch coverage
     - mutants, all / control
   * - release 1.1
     - ``tone_extractor_eco``, ``_short``, ``_fast``
     - 99.0% / 97.8%
     - 96.7% / 95.0%
   * - release 1.3
     - ``tone_extractor_lp``
     - 99.0% / 97.5%
     - 93.3% / 85.0%
   * - A0
     - ``tone_extractor_a0``
     - 99.0% / 97.5%
     - 93.3% / 85.0%
   * - release 1.4
     - ``tone_extractor_a1``
     - 99.0% / 97.5%
     - 93.3% / 85.0%

The survivors on release 1.4's RTL are those of release 1.3 (7 and 28 of the draw over all modules, 92, 98 and 100 of the control draw), for the reasons in ``runs/mutants_lp_2.rst``; mutant 31 of the draw, on the new users OR of the 484-tone RU, is caught by the ``sigb`` run.

Bench for release 1.4
---------------------

The bench's ``sigb`` run gained 17 directed cases after every existing one (cases 31 to 47 of ``tests/cases/cases.hex``): (114, 200), (200, 114) and (114, 114) in each half, four 114s with the centre RU, (115, 115, 208, 115), (213, 115, 115, 115) and four 115s, and the rejections that stay (114 or 205 beside 192, 112, 113 and 115, 996-tone codes on three subchannels, 115 with the centre bit).
Each is built from SIG-B and checked at ``STATUS.ARMED``, the lanes' tones and user tags, the pilots and ``IRQ_STATUS``, after an ``ID`` read.
The case file carries each case's outcome under both decodes (header word 10 for releases 1.0 to 1.3), and ``SIGB_SHARED_USERS`` picks one.
The ``sigb`` run grew from 151,505 to 194,453 rx_clk cycles, and no run was added.
Runs of ``signoff --only design,bench`` on the bench of ``795acbf``:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench setting
     - result
   * - release 1.4
     - release 1.4
     - PASS, 16 of 16 (bench-14-1)
   * - release 1.3
     - release 1.4
     - FAIL, ``errors`` and ``sigb`` (bench-14-2)
   * - release 1.3
     - release 1.3
     - PASS, 16 of 16 (bench-14-3)
   * - release 1.3
     - release 1.4 decode, ``ID`` version 2
     - FAIL, ``sigb`` only (bench-14-4)

The last row shows the decode checks failing on their own::

    BENCH FAIL sigb: case 31 never armed (rx cycle 153910, 137287700)
    BENCH FAIL sigb: IRQ_STATUS 10011, expected 00011 (rx cycle 154986, 138247700)
    ...
    BENCH FAIL sigb: 14 errors

On release 1.3's RTL a rejected case leaves the previous set armed with NOMAP, as the interface says, so the misses show at ``STATUS.ARMED`` and ``IRQ_STATUS`` rather than at the lanes.
The two ``workload`` runs drive the same port stimulus as before, cycle for cycle: a digest of every rx input at each rx_clk edge and every APB input at each apb_pclk edge, taken by a scratch probe bound into the block and not committed, was equal before and after the change in both simulators (seed 1 in Verilator: rx ``a6b3d69cdc82fc9b`` over 26,460 edges, APB ``66fd69715f7d5f57`` over 2,360). The probe's digest changed when one SIG-B code of case 11 was changed. The random SIG-B cases never drew a 484 or 996-tone RU, so the new draw leaves them as they were.
The model's own check passes with both decodes (2,404,995,219 accepted combinations for release 1.4, 2,402,773,939 for release 1.3), and fails if a mix is missing from the counts or if release 1.3's decode accepts what release 1.4 decodes otherwise (seen to fail on two broken copies of the model).

Release runs
------------

After the record runs, ``signoff run --release`` ran in the clone on A0 and on A1, against ``runs/signoff.csv`` as the record runs had written it, which is the file committed with this record:

    SIGNOFF PASS tone_extractor_a0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are runs release-a0-1 (2,988 s) and release-a1-1 (2,826 s).

A0's release run ran beside A1's record run, and A1's beside the project's checks; both passed the lock and the record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - setup, func, SS / TT / FF
     - +145.9 / +239.1 / +270.9 ps
     - +140.9 / +238.7 / +271.7 ps
   * - hold, func, SS / TT / FF
     - +10.1 / +13.8 / +7.4 ps
     - +9.9 / +13.4 / +7.4 ps
   * - power at the workload, SS
     - 67.9 mW
     - 67.9 mW
   * - standard-cell power against release 1.1's 34.08 mW
     - 22.30 mW (65.4%)
     - 22.30 mW (65.4%)
   * - static drop, VDD, SS
     - 1.39% (8.7 mV)
     - 1.39% (8.7 mV)
   * - clock-tree pin slew, rx_clk, SS / TT / FF
     - 58.8 / 42.1 / 38.0 ps
     - 58.8 / 42.1 / 38.0 ps

A1's worst setup path at SS is 5 ps shorter of slack than A0's, since a rewired input lengthens the error path of the decode (``runs/metal_1.rst``); hold at FF is A0's.

Not done or not checked
-----------------------

* The release runs of the four earlier layouts were not repeated: their layouts and recorded figures are those of rel13-2, which passed ``--release``, and this run's record runs passed on them with the extended bench.
* Clock-tree pins at SS come within 1.2 ps of the 60 ps limit in A0 and A1 (58.8 ps), as in the other layouts.
