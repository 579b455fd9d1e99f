Mutants on release 1.3's RTL
============================

Sign-off draws 30 mutants over all modules and 20 in control logic from the RTL's own text, so release 1.3's changed files drew mutants of their own.
The bench stays release 1.1's while release 1.3 is open, so no survivor can be answered with a better test in this release.

Result
------

Sign-off's mutant check on ``tone_extractor_lp`` gave the same draw and verdicts in three runs: the function step of the release 1.1 copy's record (function-lp-1, ``runs/sources_2.rst``), run lp-1 and run lp-2::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
          note: all: set aside by rule, without proof, and redrawn: 5, 13.

The control draw passes with 16 of 20 (80% against 70%).
Release 1.1's draw on its own RTL caught 29 of 30, with survivor 8 of that draw being survivor 7 here.

Survivors of the draw over all modules
--------------------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what a bench run would need
   * - 3
     - ``rtl/steering.sv``: ``queue_bank == 2'(k)`` stuck at 0 in bank 0's data register, so a collision's queued tone is replaced by a tone of the next beat when it goes into bank 0
     - a beat whose two data tones collide in bank 0, with the queued tone checked at its lane; no bench run has one
   * - 7
     - ``rtl/tone_classifier.sv``: bit 0 of a constant in ``base_a = count[l]``
     - release 1.1's survivor, in code that release 1.3 did not change
   * - 15
     - ``rtl/pilot_path.sv``: the held value of ``pilot_user[1]`` stuck at 1; with the gate, the pilot registers hold through their mux only in cycles of an rx reset
     - a check that the pilot tag and data outputs hold while ``pilot_valid`` is 0 through an rx reset, as the interface gives
   * - 24
     - ``rtl/alloc_tables.sv``: bit 0 of the lane of RU entry 23 of set 1 stuck at 0
     - an allocation whose RU entry 23 sits on lane 1 or 3 in set 1
   * - 28
     - ``rtl/alloc_tables.sv``: ``write_set`` stuck at 0 in set 0's link write, which then also writes set 0 in the first cycle of an rx reset when a build of set 1 had a link write pending
     - a reset in the cycle after a link write, followed by a use of that entry of set 0 before a build of set 0 writes it again; every entry in a segment list is written by the build that links it, so this may be an equivalent mutant that the proof did not settle in its minute

Survivors of the control draw, which passes: 92 (``|head_we`` inverted in the tables' gate enable, which holds the gate open in nearly every cycle; a head write always comes with an entry start, so only the power changes), 98 (``entry_assign_we`` inverted as the condition of set 1's count), 100 (set 0's entry writes of ``last`` stuck off) and 101 (``tone_pilot`` stuck at 1 as the condition of the pilot data, which then loads in rx reset cycles).
Mutant 92 holds a power-saving enable open, and ``make check-gates`` is its cover.
On a copy of ``rtl/`` with that change the workload still ends in BENCH PASS, and the check fails (the netlist part ran on release 1.3's final netlist)::

    make check-gates DESIGN=tone_extractor_lp GATES_RTL_LIST=build/mut92/files.f CHECK_DIR=build/mut92/checks

    FAIL gates_rtl: gate u_decoder.u_tables.g_set[0].u_gate is enabled 42.0% of edges, over its bound of 10%
    FAIL gates_rtl: gate u_decoder.u_tables.g_set[1].u_gate is enabled 58.3% of edges, over its bound of 10%

What stays open
---------------

``signoff/pending`` lists ``tone_extractor_lp:mutants:all``, so sign-off of the low-power layout ends in SIGNOFF OPEN, not PASS, and its ``--release`` run fails.
Mutants 3, 15 and 24 point at bench runs that release 1.1's bench lacks as well, in logic that release 1.1 already had; the draw reached them only because their expressions moved.
They go into the bench with the next job that may change it.
