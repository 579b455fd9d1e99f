Sources of record for release 1.3
=================================

Commit ``6730e83`` brought release 1.3's RTL into ``rtl/``: 30 clock gates in place of 5, for the low-power layout ``tone_extractor_lp``.
``tb/`` and ``design.json`` stay release 1.1's.
Until then ``rtl/`` was release 1.1's RTL, read as it stood by the ECO's synthesis, the speed grade, the reset checks of release 1.1's outlines and their sign-off configurations, and release 1.0's sources were patched from it.
Every one of these would have read release 1.3 from then on.

What moved
----------

- ``eco/release_1_1.patch`` takes ``rtl/`` back from release 1.3 to release 1.1. It is ``git diff 6730e83 6730e83~1 -- rtl/`` under a short paragraph, and touches ten RTL files. ``make release-1.1-src`` copies ``rtl/``, ``tb/`` and ``design.json`` into ``build/release_1_1/src``, applies the patch and points the copy's ``files.f``, ``models.f`` and ``design.json`` at the copy, as ``release-1.0-src`` does for release 1.0.
- ``make release-1.1-patch`` writes the patch again from ``rtl/`` of ``263fdc0`` (release 1.2) and the working tree's ``rtl/``, keeping the paragraph. Run on the committed tree it gave the same file byte for byte.
- ``release-1.0-src`` starts from release 1.1's copy, and ``eco/release_1_0.patch`` is unchanged. On ``rtl/`` at release 1.3 that patch still applied, with offsets of up to 4 lines and exit status 0, and the result would have been release 1.0 with release 1.3's clock gates. Both patches are now applied with ``--fuzz=0``.
- ``release-1.1-src`` checks the patched copy against the SHA-256 of every file in ``rtl/`` of ``263fdc0`` (``eco/release_1_1_rtl.sha256``), because a later change to ``rtl/`` away from the patch's hunks would let the patch apply and leave the change in the copy.
- Synthesis and equivalence of ``tone_extractor_eco``, ``tone_extractor_short`` and ``tone_extractor_fast`` read ``build/release_1_1/src/files.f``, with the copy as a prerequisite of the synthesis stamp (``scripts/eco.mk``). So does the ECO stage, through ``eco-synth``. ``tone_extractor_lp`` reads ``rtl/``.
- ``check-reset`` and ``check-reset-run`` of the ECO, the short outline and the speed grade read the copy's file list and bench.
- ``signoff/tone_extractor_eco.toml``, ``tone_extractor_short.toml`` and ``tone_extractor_fast.toml`` name ``build/release_1_1/src/design.json``.
- CI: one step ``sources`` makes both copies, the function step runs on ``signoff/tone_extractor_lp.toml`` (release 1.3's RTL), the ECO's patched netlist is proved against the copy, and ``lp-flow``, ``lp-equivalence`` and ``lp-early`` follow the speed grade's steps (16 steps in all).

Both copies were compared file by file.
Release 1.1's copy of ``rtl/`` and ``tb/`` equals ``263fdc0``'s, and its ``design.json`` equals that commit's apart from the rewritten paths.
Release 1.0's copy equals the one that the seeded release 1.2 build held, every file included.

Rebuild and digests
-------------------

Our worktree build was seeded with a complete release 1.2 build.
The synthesis stamp names each file by its path, so the new file list started synthesis again for the ECO and the speed grade.
Both netlists came out byte for byte equal to the seeded ones (49,046 and 49,060 cells), so no layout stage's stamp changed and no stage ran again.
Release 1.0's stamp did not change, since its list keeps its path.
Each final GDS was streamed again because ``flow/stream.py`` in the new worktree is younger than the seeded GDS, while the final DEFs were not touched.

.. list-table::
   :header-rows: 1

   * - command
     - ran again
     - time
   * - ``make release-1.0``
     - the copies and the GDS
     - 11 s
   * - ``make eco-final``
     - synthesis of release 1.1 (equal netlist) and the GDS
     - 17 s
   * - ``make short-final``
     - the GDS
     - 10 s
   * - ``make DESIGN=tone_extractor_fast final``
     - synthesis at 781.25 ps (equal netlist) and the GDS
     - 17 s

The four commands again at ``412eda2`` ran nothing but the copies (1 to 2 s each).
``make digests`` then printed::

    build/tone_extractor/final.def: OK
    build/tone_extractor_eco/final.def: OK
    build/tone_extractor_short/final.def: OK
    build/tone_extractor_fast/final.def: OK

.. list-table::
   :header-rows: 1

   * - final DEF
     - recorded SHA-256
     - after the move
   * - release 1.0, ``tone_extractor``
     - ``8894eb28...``
     - equal
   * - release 1.1 full (ECO), ``tone_extractor_eco``
     - ``782dd01c...``
     - equal
   * - release 1.1 short, ``tone_extractor_short``
     - ``c6205af6...``
     - equal
   * - release 1.2 speed grade, ``tone_extractor_fast``
     - ``77efe4e7...``
     - equal

Checks on the copies
--------------------

``signoff run signoff/<name>.toml --only lock,design --out build/signoff/check_<name>`` passed on all four configurations (design 14 of 14 on each), in 22 to 25 s.
The ECO's design check compiled ``build/release_1_1/src/rtl/``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    SIGNOFF PARTIAL tone_extractor_eco (not signed off): 2 passed; not run: bench, ...

The ECO's patched netlist (``make equiv DESIGN=tone_extractor_eco RTL_LIST=build/release_1_1/src/files.f EQUIV_NETLIST=build/tone_extractor_eco/patched.v EQUIV_NAME=patched``, 11 s) and the speed grade's placed netlist (``EQUIV_NETLIST=build/tone_extractor_fast/place.v``, 9 s) were both proved equal to release 1.1's copy.

``make DESIGN=<layout> check-reset check-reset-run`` passed on the RTL and the final netlist of the ECO, the short outline, the speed grade (at 0.78125 ns) and release 1.0's full outline, each in 1 to 3 s.
The run list of the ECO's check names ``build/release_1_1/src/files.f`` and ``build/release_1_1/src/tb/tone_extractor_tb.sv``::

    == final netlist build/tone_extractor_eco/final.v: +test=reset_access +seed=11
    reset_access: 1542 lane tones and 94 pilots checked, longest pilot delay 3 cycles
    BENCH PASS

Low-power layout in CI
----------------------

We ran the three new steps once in the worktree, one after the other.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make DESIGN=tone_extractor_lp ci-flow``
     - pass: synthesis from ``rtl/`` (49,359 cells, 13,491 registers, 30 clock gates), placement, and every floorplan check (42.5% utilization, 16 chains, 0 pins on a wrong side)
     - 29 s
   * - ``make equiv DESIGN=tone_extractor_lp EQUIV_NETLIST=build/tone_extractor_lp/place.v EQUIV_NAME=place``
     - pass, proved equal to ``rtl/``
     - 10 s
   * - ``early_checks tone_extractor_lp``
     - pass: lock, placement, exceptions, constrained and sdc, SIGNOFF PARTIAL
     - 115 s

The function step, ``signoff run signoff/tone_extractor_lp.toml --only lock,design,bench,coverage,mutants``, ran once with ``-j 6`` (CI gives ``-j 8``) and took 245 s.
It fails, so ``make ci`` now fails at this step.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 34 s
    FAIL  mutants      1 of 2 items passed, 243 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    SIGNOFF FAIL tone_extractor_lp (not signed off): 4 passed; failed: mutants; ...

Lines are 98.8% covered (961 of 973) and branches 97.3% (397 of 408).
The control draw passed with 16 of 20 caught (80%, at least 70).
Mutants 5 and 13 were set aside by the sign-off command's rule and redrawn.
The survivors in ``mutants/mutants.csv`` are these, and we left the RTL and the bench as they are:

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
   * - 3
     - all
     - ``rtl/steering.sv:149``: ``queue_bank == 2'(k)`` stuck at 0, in ``u_steering.g_bank[0].data``
   * - 7
     - all
     - ``rtl/tone_classifier.sv:193``: bit 0 of a constant inverted in ``base_a = count[l];``
   * - 15
     - all
     - ``rtl/pilot_path.sv:51``: ``u_pilot.pilot_user[1]`` stuck at 1 in ``if (tone_pilot)``
   * - 24
     - all
     - ``rtl/alloc_tables.sv:97``: ``u_decoder.u_tables.g_set[1].set_lane[46]`` stuck at 0
   * - 28
     - all
     - ``rtl/alloc_tables.sv:112``: ``write_set`` stuck at 0 in ``write_set == 1'(s)``, in ``g_set[0].set_last``
   * - 92
     - control
     - ``rtl/alloc_tables.sv:72``: ``|head_we`` inverted, in ``table_write``
   * - 98
     - control
     - ``rtl/alloc_tables.sv:100``: ``entry_assign_we`` inverted as a condition, in ``g_set[1].set_count``
   * - 100
     - control
     - ``rtl/alloc_tables.sv:99``: ``write_set == 1'(s) && entry_index == 6'(e)`` stuck at 0, in ``g_set[0].set_last``
   * - 101
     - control
     - ``rtl/pilot_path.sv:51``: ``tone_pilot`` stuck at 1 as a condition, in ``u_pilot.pilot_data``

Eight of the nine lie in ``alloc_tables.sv``, ``steering.sv`` and ``pilot_path.sv``, which ``6730e83`` changed.

The copy seen to fail
---------------------

A copy of the patch with the first context line of ``rtl/pilot_path.sv``'s first hunk changed from ``module pilot_path (`` to ``module pilot_paths (``, given as ``make release-1.1-src RELEASE_1_1_PATCH=<bad copy> BUILD=<scratch build>``::

    patch -s -p1 --batch --fuzz=0 -d <scratch build>/release_1_1/src --no-backup-if-mismatch < <bad copy>
    1 out of 2 hunks FAILED -- saving rejects to file rtl/pilot_path.sv.rej
    make: *** [scripts/eco.mk:38: release-1.1-src] Error 1

make exited with 2.
With patch's default fuzz the same copy applied (``Hunk #1 succeeded at 2 with fuzz 1``, exit status 0), which is why both patches are applied without fuzz.

In a clone of ``92c62f4`` we added one empty line at the end of ``rtl/lane_crossbar.sv``, a file that the patch does not touch.
The patch applied and the digest check stopped the copy::

    rtl/lane_crossbar.sv: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    FAIL the copy is not release 1.1's RTL, so the patch is older than rtl/ (make release-1.1-patch)
    make: *** [scripts/eco.mk:39: release-1.1-src] Error 1

After ``make release-1.1-patch`` the patch gained a hunk for ``rtl/lane_crossbar.sv``, ``make release-1.1-src`` passed, and the copy's ``rtl/`` equalled ``263fdc0``'s.

Not run
-------

- ``make ci`` as a whole, on this build or on a fresh clone. Of its steps we ran the sources step, the ECO, its equivalence, the speed grade's equivalence, the three low-power steps and the function step, and the others only through the rebuild above.
- Any full sign-off run and ``make signoff``. No released layout changed, and the low-power layout was taken only to placement.
- The views and the full own checks of the released outlines. The GDS files were streamed again, and their views may have to be written again before the views check passes, as after the previous move of the sources.
- The mutants of the function step on release 1.3 fail, and the RTL and bench were not changed here.
- A later change to ``tb/`` or ``design.json`` in release 1.3 would reach release 1.1's copy, because the patch covers ``rtl/`` only.
