Release 1.5
===========

Release 1.5 adds the compact outline ``tone_extractor_compact`` to the six layouts of release 1.4, which keep their digests.
How its floorplan, trials and spares came about is in ``runs/compact_1.rst``.

Clean run rel15-1
-----------------

We cloned ``c87bdc2`` into a fresh folder with the locked files beside it (``signoff lock``: ``LOCK PASS``, 0 of 9 locked files missing or changed) and ran ``make signoff`` (run rel15-1).
The steps log of ``scripts/signoff.sh``::

    00:43:59 end sources: pass (0 s)
    00:48:53 end layout tone_extractor: pass (294 s)
    00:53:27 end layout tone_extractor_eco: pass (274 s)
    00:55:42 end layout tone_extractor_a0: pass (703 s)
    00:58:10 end layout tone_extractor_compact: pass (851 s)
    01:01:08 end layout tone_extractor_a1: pass (326 s)
    01:02:08 end layout tone_extractor_a0_trial: pass (60 s)
    01:06:04 end layout tone_extractor_short: pass (757 s)
    01:08:11 end layout tone_extractor_fast: pass (601 s)
    01:13:06 end layout tone_extractor_lp: pass (658 s)
    01:13:06 end layouts: pass (1747 s)
    01:13:07 end digests: pass (1 s)
    01:16:01 end frozen check of tone_extractor_a0_trial: pass (174 s)
    01:39:56 end sign-off of tone_extractor_compact: FAIL (1435 s)

* The source copies were made once, in under a second, and no layout made them again.
* Three layout chains built side by side, and all eight final DEFs kept their digests, the compact outline's recorded before the run among them::

      build/tone_extractor/final.def: OK
      build/tone_extractor_eco/final.def: OK
      build/tone_extractor_short/final.def: OK
      build/tone_extractor_fast/final.def: OK
      build/tone_extractor_lp/final.def: OK
      build/tone_extractor_a0/final.def: OK
      build/tone_extractor_a1/final.def: OK
      build/tone_extractor_compact/final.def: OK

* The routing trial's frozen check passed.
* The compact outline's record run, the first of the seven, failed on one DRC marker::

      FAIL  drc          3 of 4 items passed, 1330 s
              fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (27.19, 196.96) in tone_extractor; stock blocks have none
      SIGNOFF FAIL tone_extractor_compact (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record

  Every other check passed: setup at SS +133.8 ps, hold at FF +7.2 ps, static drop 1.55% (9.8 mV), 67.52 mW.
  The marker is of the rule that every earlier layout met once, which the router does not know.

We stopped the run there, since its compact outline could no longer be signed off, and a second clean run of about 4.6 hours did not fit the session.
The marker went into the compact outline's ECO points, and the layout was built again and signed off on its own (below).

The compact outline on its own
------------------------------

On commit ``0e24e3e`` the compact outline was built again from synthesis (run compact-4), with the six released layouts' final DEFs from rel15-1 beside it for the frozen and pin checks.
Nothing else ran beside its sign-off, checks and release run, one after the other.

1. ``signoff run signoff/tone_extractor_compact.toml --record`` (run signoff-compact-2), the lock check passing (3 of 3)::

       PASS  drc          3 of 3 items passed
       PASS  frozen       1 of 1 items passed
       PASS  goals        4 of 4 items passed
       figures: ... die_area_um2=59575 core_area_um2=57485 cell_area_um2=9638.8 wire_length_um=8.1198e+05 power_mw=67.527 period_ns=0.8928 setup_slack_ns=0.13415 hold_slack_ns=0.007454 ...
       SIGNOFF PASS tone_extractor_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   Its row joined ``runs/signoff.csv``. The static drop is 1.55% (9.8 mV), the frozen check holds the pin order to release 1.1's full outline, and the bench, coverage (99.0% / 97.5%) and mutants (93.3% / 85.0%, survivors as at release 1.4) pass on release 1.4's RTL.
2. ``make DESIGN=tone_extractor_compact checks`` (run checks-compact-2): every check passed::

       scan flush passed: 16 chains, 13491 flops
       FIGURE utilization_pct 57.33 (planned 57 +- 3)
       FIGURE slvt_share_pct 0.57
       FIGURE clock_rx_clk_func_SS_slew_max_ps 58.5
       FIGURE pins_out_of_order 0, pins_outside_middle 0 (1746 pins against tone_extractor_eco)
       PASS standard cells draw 21.94 mW, 64.4% of the base's 34.08 mW, within 85%
       gate_share: PASS (RTL and final netlist)
       spare_report: PASS every control register lies within 40.0 um of a cluster (37.6 um at most)
       PASS views of tone_extractor_compact: 83 passed, 0 failed

   The four-state reset simulation and the reset run from a known start passed on the RTL and the final netlist.
3. ``signoff run signoff/tone_extractor_compact.toml --release`` (run release-compact-1), 1,451 s::

       PASS  lock         3 of 3 items passed
       PASS  drc          3 of 3 items passed
       PASS  record       17 of 17 items passed
       SIGNOFF PASS tone_extractor_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. The equivalence proof of the final netlist against ``rtl/`` (run equiv-compact-2, ``make equiv DESIGN=tone_extractor_compact EQUIV_NETLIST=build/tone_extractor_compact/final.v EQUIV_NAME=final``): EQUIVALENT.

What is still to run: one clean ``make signoff`` of the final commit, which builds all eight layouts, signs off all seven with ``--record`` one at a time, runs the own checks on each and ``--release`` on the compact outline.
By rel15-1's steps and release 1.4's record runs it takes about 4.6 hours, so it starts early in a session.

CI (``.ci/run`` on a fresh clone of ``b80e9b3``, which holds these layouts and records, with only PATH and an empty HOME) passed 24 of 24 steps in 2,567 s with nothing beside it (run ci-15b).
