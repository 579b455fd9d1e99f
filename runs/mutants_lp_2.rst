Bench runs for the mutant survivors
===================================

Release 1.1's bench caught 25 of the 30 mutants that sign-off draws on release 1.3's RTL, one short of the 26 needed (``runs/mutants_lp_1.rst``).
With the bench open to change again, we extended it inside its twelve runs, from the interface and the specification, and left the RTL and the low-power layout as they were.
No new check failed on either release's RTL or on any netlist, so nothing in ``rtl/`` changed.

What the bench gained
---------------------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - change
     - runs
     - what it reaches
   * - every lane and pilot output checked in every cycle of an rx reset and after it, as the interface's "Outputs in an rx reset" gives, from the power-up reset on; a reset no longer ends the hold check of the tag and data outputs
     - all twelve
     - the pilot tag and data held through a reset (mutants 15 and 101)
   * - ten rx resets with every ignored rx input random from edge 3 to the release: one while idle, six at 3, 4, 8, 150, 329 and 330 idle cycles after a 996-tone symbol's last beat, three after 15, 16 and 17 beats of a 26-tone symbol with a pilot in beat 16
     - ``resets`` (seeds 7 and 8)
     - tones and pilots caught between the buffer read and the outputs at each edge of a reset
   * - case 28, twelve trigger RUs of 242, 106, 52 and 26 tones whose beats 140 and 264 put both data tones into bank 3 and bank 0; the run already sent collisions in banks 1 and 2
     - ``paths``
     - a collision's queued tone in every bank (mutant 3)
   * - cases 29 (two 52-tone and 33 26-tone RUs) and 30 (one 52-tone and 35 26-tone RUs) with case 4 (37 26-tone RUs), each built twice in a row so that each set takes all three; RU entries 23 to 34 then sit on every lane in both sets, entry 23 on lanes 0, 1 and 2
     - ``paths``
     - a lane bit of a high RU entry in set 1 (mutant 24)
   * - an rx reset whose first cycle meets a link write of a set-1 build, 162 cycles after ``sigb_last`` of case 0 (measured on the design), with set 0 built again and used for three symbols
     - ``review``
     - the mutated link write into set 0 (mutant 28)

The new cases come from the reference model and follow every earlier case, so the earlier cases and the random draws of the bench are unchanged.
``python3 -m model show --lanes 3`` lists each case's lane of every RU table entry and the beats whose two data tones share a bank.
Entry 23 on lane 3 does not exist with three lanes, and entries 35 and 36 only occur in the two allocations with 36 and 37 parts, which put them on lanes 0 and 2 and on lane 0.

The two ``workload`` runs, on which power is judged, drive the same port stimulus as before, cycle for cycle.
A scratch copy of the bench hashed every rx_clk input at each rx_clk edge and every APB input at each apb_pclk edge, and gave the same digests before and after the change (seed 1: ``80fdad10ada35ee4`` over 26,682 rx edges and ``5e2420d93e664868`` over 2,380 APB edges; seed 2: ``a3e1f8dcc1c10ab2`` and ``08f799432ac220cb``).

Each new check was seen to fail.
The pilot hold failed on mutants 15 and 101 (``pilot outputs moved at edge 4 of the rx reset asserted in cycle 3410``), and the placement of the review run's reset failed when moved one cycle early (``rx reset asserted in cycle 48730, 161 cycles after sigb_last, expected 162``).
No mutant of the draw moves a lane output or a valid bit in a reset, so the lane hold and the valid checks were seen to fail on faults forced into a scratch copy of the bench's view of the outputs: lane data moved at edge 6, at edge 2 and one cycle after the release, lane and pilot valid at edge 4 of the power-up reset, a pilot tone at edge 4.

Length
------

Counted by the bench's own line at the end of each run, in rx_clk cycles:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``paths``
     - 30,664
     - 47,626
   * - ``review``
     - 45,271
     - 52,424
   * - ``resets`` (each seed)
     - 19,386
     - 41,180
   * - all twelve
     - 1,444,541
     - 1,512,244 (+4.7%)

Sign-off's bench step measured 8.0 s of simulation for the twelve runs (run function-lp-2), against its 40 s.

The draws
---------

Sign-off's function checks on the bench of ``8e9f311`` (the review run's reset came after it), on the RTL of both releases:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - all modules
     - control logic
   * - function-lp-1 (release 1.1's bench)
     - release 1.3
     - 25 of 30 (83.3%), fail
     - 16 of 20 (80%)
   * - function-lp-2
     - release 1.3
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
   * - function-eco-2
     - release 1.1
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)

Line and branch coverage on release 1.3's RTL stayed at 98.8% and 97.3%.
Sign-off's gate simulation of the twelve runs on the low-power layout's synthesized and final netlists of rel13-1, from three random starts and from all ones, passed 24 of 24 (run gatesim-lp-2).
The clean run of the release (``runs/release_1_3.rst``) repeated these checks on the final bench and every layout.

Survivors
---------

Of the draw on release 1.3's RTL, and of its control draw:

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - mutant
     - state
     - change
     - run, or reason
   * - 3
     - caught
     - ``rtl/steering.sv``: the queued tone's bank compare stuck at 0 in bank 0's write register
     - ``paths``, case 28: ``lane 0 symbol 26 case 28 tone 529: data ..., expected ...``
   * - 7
     - survives
     - ``rtl/tone_classifier.sv``: bit 0 of the default of ``base_a``, the lane index taken when a tone's lane is none of lanes 0 to 2
     - No input can show it. Only a data tone uses its lane index, and a data tone's lane is the lane that the same build gave its RU table entry, always one of lanes 0 to 2 (specification, Allocation decoder). A probe of the mutated RTL counted no cycle with lane 3 at the classifier in any of the twelve runs.
   * - 15
     - caught
     - ``rtl/pilot_path.sv``: the held ``pilot_user[1]`` stuck at 1
     - ``resets`` seed 7: the pilot hold at edge 4 of a reset
   * - 24
     - caught
     - ``rtl/alloc_tables.sv``: bit 0 of the lane of RU entry 23 in set 1 stuck at 0
     - ``paths``, case 29 in set 1: ``lane 1 symbol 28 case 29 tone 93: data ..., expected ...``
   * - 28
     - survives
     - ``rtl/alloc_tables.sv``: set 0's link write also made for a build of set 1, which with the set's clock gate happens only in the first cycle of an rx reset
     - The ``review`` run reaches it. A probe of the mutated RTL saw set 0's entry 8 turn from next 11 to next 9 in cycle 48,733, the reset's first, and the build of set 0 after the reset write entry 8 again (cycle 50,127) before its reads in cycles 51,509 and 52,021, so the run passes. After a reset both sets are invalid, a set is read only once a build has armed it, and a build writes the start of every part and the link of every part that has a successor before any read, so no input can show it. No formal proof was run.
   * - 92 (control)
     - survives
     - ``|head_we`` inverted in the tables' gate enable, which holds both set gates open
     - A head write always comes with an entry start, so only the power changes; ``make check-gates`` is its cover and fails it (``runs/mutants_lp_1.rst``).
   * - 97 (control)
     - caught
     - set 0's pattern written without an entry assignment
     - ``resets`` seed 7
   * - 98 (control)
     - survives
     - ``rtl/alloc_tables.sv``: the count of RU entry 36 of set 1 written only in table writes other than its assignment
     - No input can show it. Entry 36 exists only in the allocation of 37 26-tone RUs, where it is the last part assigned, and the lane figures written in the next cycles clock the set again with the same count on the bus. A probe of the mutated RTL on the ``paths`` run saw the assignment in cycle 3,693 write nothing and cycle 3,695 write 24, the count that every later read found.
   * - 100 (control)
     - survives
     - ``rtl/alloc_tables.sv``: the last flag of RU entry 20 of set 0 not set at the part's start
     - No input can show it. The flag only ends a lane's descriptor fetches; a lane stops after its tone count, so a missing flag brings one more fetch after the lane's final segment, whose descriptor is replaced by the next symbol's head before any use. A probe with a scratch case of 21 26-tone RUs in set 0, after a build that had cleared the flag, saw three extra fetches and BENCH PASS; no bench case puts entry 20 last on its lane.
   * - 101 (control)
     - caught
     - ``rtl/pilot_path.sv``: the pilot data loaded in every cycle
     - ``resets`` seed 7: the pilot hold at edge 4 of a reset

Release 1.1's draw on its own RTL has the same two survivors as in sign-off run signoff-eco-5: 8 (mutant 7 above, the same line) and control survivor 108 (the last lane's compare inverted in the build's lane-figure step).

The probes of mutants 7, 28, 98 and 100 were scratch copies of ``rtl/`` with the one change made by hand and a monitor of internal signals added to a scratch copy of the bench; neither is part of the project.
