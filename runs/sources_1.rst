Sources of record
=================

Two findings of the release 1.1 review: ``rtl/``, ``tb/`` and ``design.json`` still held release 1.0, with release 1.1 only as patches in ``eco/``, and the bench run ``+test=reset_access +seed=11`` (the reset run from a known start), which release 1.1's list of twelve sign-off runs dropped for ``irq_events``, ran nowhere.

What moved
----------

- ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/design.patch`` are applied to the tracked files and removed. ``rtl/``, ``tb/`` and ``design.json`` are release 1.1's; ``tb/`` equals the locked bench (``signoff lock``: LOCK PASS).
- Release 1.0's sources come from one reverse patch, ``eco/release_1_0.patch`` (rtl, tb and design.json back to 1.0), which ``make release-1.0-src`` applies to a copy in ``build/release_1_0/src``, with its file lists and design description pointing at the copy. It replaces ``eco-src``, and CI's step ``eco-sources`` is now ``release-1.0-sources``.
- Release 1.0's synthesis and equivalence (``DESIGN=tone_extractor``) read the copy's ``files.f`` through target-specific values in ``scripts/eco.mk``; every other build, ``make sim`` and ``make lint`` read ``rtl/``. The four-state reset check of release 1.0's outline reads the copy as well.
- Release 1.1's synthesis, the ECO's new netlist, reads ``rtl/`` and moved from ``build/eco/tone_extractor/synth/`` to the ECO's build folder, ``build/tone_extractor_eco/synth/tone_extractor.v`` (``make DESIGN=tone_extractor_eco synth``), so that ``DESIGN=tone_extractor`` always means release 1.0. ``ECO_SYNTH_NETLIST``, ``[files] synth`` of ``signoff/tone_extractor_eco.toml`` and ``tone_extractor_short.toml``, and CI's ``eco-equivalence`` step (``make equiv DESIGN=tone_extractor_eco RTL_LIST=rtl/files.f ...``) follow it.
- ``signoff/tone_extractor_eco.toml`` and ``tone_extractor_short.toml`` name ``design.json``; ``signoff/tone_extractor.toml`` names ``build/release_1_0/src/design.json``.
- The branch was fast-forwarded to ``main`` (``78ec1cd``) first: without the locked ``signoff/tone_extractor_fast.limits.toml`` that commit adds, ``signoff lock`` failed whatever the bench held.

The copy made by the reverse patch equals ``rtl/``, ``tb/`` and ``design.json`` of ``78ec1cd`` file by file, and the synthesized netlists from the new places equal the reference build's byte for byte: release 1.0's from ``build/release_1_0/src`` (49,142 cells) and release 1.1's from ``rtl/`` (49,046 cells).

Digests of the rebuilt layouts
------------------------------

The constraint change of ``e8d821a`` (rx_clk period as a setting) and the new file-list paths changed every stage's stamp, so our worktree build (the worktree's ``build``, seeded from run rel11-3) was rebuilt from synthesis: ``make release-1.0`` (2 min 39 s), ``make eco-final`` (1 min 1 s), ``make short-final`` (5 min 10 s), on the working tree that became ``ab02c8c``.
Running the three again at ``ed815af`` redid nothing, and ``make digests`` passed.

.. list-table::
   :header-rows: 1

   * - final DEF
     - recorded SHA-256
     - rebuilt
   * - release 1.0, ``build/tone_extractor/final.def``
     - ``8894eb28...`` (``eco/release_1_0_final_def.sha256``, release 1.0)
     - equal
   * - release 1.1 full (ECO), ``build/tone_extractor_eco/final.def``
     - ``782dd01c...`` (``eco/release_1_1_eco_final_def.sha256``, reference build of rel11-3)
     - equal
   * - release 1.1 short, ``build/tone_extractor_short/final.def``
     - ``c6205af6...`` (``eco/release_1_1_short_final_def.sha256``, reference build of rel11-3)
     - equal

The final netlists and the ECO's ``final.odb`` are equal to the reference build's too. The GDS files differ in their date records only (1,026 bytes, same length), so the views had to be written again (``make DESIGN=tone_extractor_eco views``, ``make short-views``) before the views check passed.

Digest check seen to fail
-------------------------

``make digests`` checks the three files; ``make signoff`` calls it once the layouts and views are built, and carries on. In a scratch copy of ``ed815af`` (``git archive``) with the 16th hex digit of the short outline's digest changed from e to f (``c6205af680a7041f...``), ``make digests BUILD=<worktree build>`` printed::

    <worktree build>/tone_extractor/final.def: OK
    <worktree build>/tone_extractor_eco/final.def: OK
    <worktree build>/tone_extractor_short/final.def: FAILED
    FAIL a final DEF differs from its recorded digest
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [Makefile:178: digests] Error 1

exit status 2. ``make signoff OUTLINES= BUILD=...`` in the same copy (no layouts built, no sign-off runs) ran the digests step, went on, and ended ``make: *** [Makefile:186: signoff] Error 1``.

Reset run from a known start
----------------------------

``check-reset-run`` (in ``CHECKS``, so in ``make signoff``'s own checks of each outline in ``OUTLINES``) runs the bench with ``+test=reset_access +seed=11 +period_ns=`` the outline's rx_clk period, through ``tools/sim_bench.sh``: the simulator from registers and memories at 0, as Verilator starts without ``+verilator+rand+reset``. On the RTL it reads the behavioural clock gate; on the final netlist the kit's cell models from ``scripts/cell_models.py``. It fails on a non-zero exit, an error report, a ``BENCH FAIL`` or a last line other than ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL (``rtl/``)
     - BENCH PASS: 1,542 lane tones and 94 pilots checked, latency 10 cycles
   * - ``build/tone_extractor_eco/final.v``
     - BENCH PASS, the same counts
   * - ``build/tone_extractor_short/final.v``
     - BENCH PASS, the same counts
   * - release 1.0: its copy's RTL and bench, ``build/tone_extractor/final.v``
     - BENCH PASS on both
   * - bad input: ``build/tone_extractor_eco/final.v`` with ``u_apb.irq_enable[2]``'s D pin on ``irq_enable[1]``'s input net (scratch copy, ``CHECK_NETLIST=``)
     - FAIL: ``BENCH FAIL reset_access: register 00c reads 00000011, expected 00000015``; ``sim_bench: FAIL ... (the bench reported BENCH FAIL; the last line is not BENCH PASS)``; make exit 2
   * - bad input: a netlist path that does not exist
     - FAIL: ``error: cannot read this file``; ``sim_bench: FAIL ... (simulator exit status 1; the simulator reported errors; the last line is not BENCH PASS)``

Each run takes under a second.
The full own checks then passed on both outlines (``make DESIGN=tone_extractor_eco checks``, ``make short-checks``, after the views were written again): utilization 43.04% / 44.82%, SLVT 0.93% / 2.91%, 0 pins moved, views 83 of 83, wire -0.29%.

``signoff run signoff/tone_extractor.toml --only design,bench`` on the copy (release 1.0's configuration) passed, with ``test=reset_access,seed=11`` among its twelve runs.

CI
--

``make ci`` in the worktree at ``ed815af``, on the built folder: 10 passed, 0 failed, in 528 s. The equivalence of release 1.0's placed netlist read ``build/release_1_0/src/rtl/``, that of the ECO's patched netlist ``rtl/``; both EQUIVALENT.

Not run
-------

- ``make signoff`` as a whole and any full sign-off run: the sign-off runs with ``--record`` were not repeated, as no layout changed.
- The reset run on ``build/tone_extractor_fast/final.v``: that layout does not exist yet. It runs once ``tone_extractor_fast`` joins ``OUTLINES`` (at rx_clk 0.78125 ns, which ``make -n`` shows).
- CI on a fresh clone: the ECO and short-outline steps found their stages current in our build.
