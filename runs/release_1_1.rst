Release 1.1
===========

Release 1.1 brings the interrupt crossing that cannot cancel events, as a functional ECO on release 1.0's full outline, the short outline placed from the full outline's layout, and the SRAM checks derated as the SRAM delays are.
Its layouts are those of commit ``58e9cb8``; the commits after it change the order of the sign-off runs in ``make signoff``, the documents, the record and the README's pictures only.
The clean, uninterrupted ``make signoff`` of ``f219b80`` (rel11-3) rebuilt the same layouts, to the same digests, and is the release's sign-off run; the earlier runs stay below as they ran.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - rel11-1
     - clean ``make signoff`` of ``c37346c`` on a fresh clone
     - full outline (ECO) SIGNOFF PASS (signoff-eco-1); short outline SIGNOFF FAIL on electrical alone (signoff-short-4): the APB reset synchroniser's test-mode inverter drove 334 ps at SS against 320 over 133 um of wire that the short outline's ECO stage had routed afresh; every own check passed on both, the wire bound at -11.8% and -0.3%
   * - rel11-2
     - clean ``make signoff`` of ``58e9cb8`` (the short outline's ECO stage repairs slew on its extracted wires with the test pins free) on a fresh clone
     - the layouts and views of both outlines were built from clean; the sign-off runs had just started when a restart of the shell that ran them stopped every job. ``make signoff`` was started again in the same checkout: it rebuilt nothing but the views, and ran both sign-off runs side by side while CI ran beside them
   * - signoff-eco-2
     - the full outline's sign-off run in rel11-2, ``--record``
     - SIGNOFF PASS, 29 checks passed, the record written
   * - signoff-short-5
     - the short outline's sign-off run in rel11-2, ``--record``
     - killed by the kernel's out-of-memory handler 4 minutes in (two sign-off runs and CI together); ``make signoff`` now runs the two one after the other
   * - signoff-short-6
     - ``signoff run signoff/tone_extractor_short.toml --record`` alone, in the same checkout and on the same layout
     - SIGNOFF PASS, 29 checks passed, the record written; ``runs/signoff.csv`` holds both outlines' entries
   * - checks-11
     - ``make DESIGN=tone_extractor_eco checks`` and ``make short-checks`` in the same checkout, after signoff-short-6
     - every check passed on both outlines: scan flush (16 chains, 13,485 flops), four-state reset on the RTL and the final netlist, utilization 43.0% / 44.8%, SLVT 0.93% / 2.91%, clock trees (worst pin at SS 48.7 / 58.9 ps), pins (0 of 1,746 moved against release 1.0, and between the outlines), bench figures, views (83 items each) and the short outline's wire bound (-11.8% scan-input, -0.3% total)
   * - release-eco-1
     - ``signoff run signoff/tone_extractor_eco.toml --release`` on the layout of rel11-2
     - SIGNOFF PASS, 30 checks passed, record compared
   * - release-short-2
     - ``signoff run signoff/tone_extractor_short.toml --release`` on the layout of rel11-2
     - SIGNOFF PASS, 30 checks passed, record compared
   * - ci-58e9cb8
     - ``bash .ci/run`` on a fresh clone of ``58e9cb8`` with an empty environment
     - 10 passed, 0 failed, in 825 s beside the sign-off runs
   * - ci-ea33c31
     - ``bash .ci/run`` on a fresh clone of ``ea33c31`` with an empty environment
     - 10 passed, 0 failed, in 702 s
   * - rel11-3
     - clean ``make signoff`` of ``f219b80`` on a fresh clone, with only PATH, the flow's and the kit's locations and an empty HOME set, alone on the machine and uninterrupted
     - exit status 0 in 45 min 51 s: release 1.0's full outline rebuilt (final DEF SHA-256 ``8894eb28...``, as recorded for release 1.0), the ECO applied, the short outline laid out, the views of both built and checked (70 items each), both sign-off runs passed with ``--record`` and every own check passed on both outlines; ``runs/signoff.csv`` came out unchanged
   * - signoff-eco-3
     - the full outline's sign-off run in rel11-3, ``--record``
     - SIGNOFF PASS, 29 checks passed, the record written (15 figures, equal to the committed ones)
   * - signoff-short-7
     - the short outline's sign-off run in rel11-3, after signoff-eco-3, ``--record``
     - SIGNOFF PASS, 29 checks passed, the record written (equal to the committed one)
   * - checks-12
     - the project's own checks of both outlines in rel11-3
     - every check passed on both outlines, with the figures of checks-11: scan flush (16 chains, 13,485 flops), four-state reset on the RTL and the final netlist, utilization 43.04% / 44.82%, SLVT 0.93% / 2.91%, clock trees, pins (0 moved against release 1.0 and between the outlines), bench figures, views (83 items each) and the wire bound (scan-input 109,699.7 against 124,396.3 um, -11.81%; total 882,262.3 against 884,837.1 um, -0.29%)
   * - release-eco-2
     - ``signoff run signoff/tone_extractor_eco.toml --release`` on the layout of rel11-3
     - SIGNOFF PASS, 30 checks passed, record compared (17 of 17 items), in 14 min
   * - release-short-3
     - ``signoff run signoff/tone_extractor_short.toml --release`` on the layout of rel11-3, after release-eco-2
     - SIGNOFF PASS, 30 checks passed, record compared (17 of 17 items), in 14 min
   * - ci-c6e12e9
     - ``bash .ci/run`` on a fresh clone of ``c6e12e9`` with only PATH and an empty HOME set (the flow installation's place taken from its default)
     - 10 passed, 0 failed, in 679 s; the same run on ``35d9e66``, before that default, failed at synthesis for want of it

The layouts of rel11-2 and rel11-3 are those of the working builds: the full outline's final DEF has the MD5 sum ``38c09689...`` in rel11-1, rel11-2, rel11-3, CI and the working build, and release 1.0's rebuilt final DEF ``7d1fcf44...`` (SHA-256 ``8894eb28...``, as recorded for release 1.0) in each.
The short outline's final DEF has ``00f3dca2...`` in rel11-2 and rel11-3.
The short outline's final DEF of rel11-2 (``00f3dca2...``) equals that of the scratch run g1, on which ``signoff --only electrical,frozen`` passed before the shell restart stopped its DRC.

Bench test of the interrupt events
----------------------------------

``make sim`` at ``c37346c`` with release 1.1's bench and release 1.0's RTL (``BENCH_FILES="-f rtl/models.f build/eco/src/tb/tone_extractor_tb.sv" SIM_ARGS="+test=irq_events +seed=13 +max_errors=1000"``) ended::

    BENCH FAIL irq_events: NOMAP x2 spacing 1 delay 0: irq never rose (rx cycle 367, 327700)
    ...
    BENCH FAIL irq_events: 416 errors

With release 1.1's RTL (``RTL_LIST=build/eco/src/files.f``) it ended ``BENCH PASS``.
In sign-off, ``irq_events`` ran on release 1.1's RTL (bench), and on the synthesized and final netlists of both outlines (gatesim, three seeds and an all-ones start each), and passed everywhere (signoff-eco-2, signoff-short-6, and again in signoff-eco-3 and signoff-short-7).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full outline (signoff-eco-3; signoff-eco-2 gave the same)
     - short outline (signoff-short-7; signoff-short-6 gave the same)
   * - setup slack, func, SS / TT / FF (ps)
     - +149.1 / +226.8 / +262.8
     - +166.7 / +233.5 / +267.5
   * - hold slack, func, SS / TT / FF (ps)
     - +10.1 / +15.1 / +5.8
     - +23.9 / +13.5 / +6.8
   * - shift mode setup at SS / hold at FF (ps)
     - +676.5 / +5.8
     - +666.5 / +6.8
   * - static IR drop at SS
     - 2.22% (14.0 mV)
     - 2.62% (16.5 mV)
   * - wire length (mm)
     - 884.8
     - 882.3
   * - line / branch coverage; mutants, all / control
     - 98.8% / 97.5%; 96.7% / 95.0%
     - same RTL and bench
   * - ECO: cells added / removed / resized / moved; nets rerouted
     - 168 / 46 / 0 / 0; 4,891
     - -
   * - DRC windows checked
     - 169 of 841, 0 markers beyond the stock rules
     - 157 of 783, 0 markers beyond the stock rules

Verdict lines
-------------

::

    signoff-eco-3:    SIGNOFF PASS tone_extractor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff-short-7:  SIGNOFF PASS tone_extractor_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    release-eco-2:    SIGNOFF PASS tone_extractor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release-short-3:  SIGNOFF PASS tone_extractor_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-eco-3 frozen: 5 of 5 items passed; placement: frozen.except allows 46 changes; clock_tree: frozen.except allows 9 changes
    signoff-eco-3 figures: cells_added=168 cells_removed=46 cells_resized=0 cells_moved=0 nets_rerouted=4891
    signoff-eco-2:    SIGNOFF PASS tone_extractor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff-short-6:  SIGNOFF PASS tone_extractor_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    release-eco-1:    SIGNOFF PASS tone_extractor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release-short-2:  SIGNOFF PASS tone_extractor_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-eco-2 frozen: 5 of 5 items passed; placement: frozen.except allows 46 changes; clock_tree: frozen.except allows 9 changes
    signoff-eco-2 figures: cells_added=168 cells_removed=46 cells_resized=0 cells_moved=0 nets_rerouted=4891
