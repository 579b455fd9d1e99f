Crossing order (release 1.6)
============================

Two pairs of crossings between rx_clk and apb_pclk were correct only if one crossing of the pair arrived before the other, and nothing but layout slack kept them in order.
The constraints bound every crossing by one rx_clk period with ``-ignore_clock_latency``, which bounds neither order.

* At an rx reset the rx domain's alive flag falls and the three interrupt toggles clear one rx_clk cycle later.
  The APB side ignores toggle changes while its copy of the flag is low, so the flag must reach its synchroniser first.
  A layout that takes the flag's path to the bound and the toggles' to a clock-to-Q leaves a gap of a setup time and the launch and capture skews, and a clear that arrives first is taken for a NOMAP, FRAME or ALLOC event.
* At a commit the rx domain confirmed its copy of the APB tables if the synchronised request was still up three cycles after the copy.
  The value read then was the first synchroniser stage's sample one cycle after the copy, so an APB reset that tore the copy and withdrew the request at the same apb_pclk edge could be seen a skew too late, and a torn copy confirmed.

We read every other crossing for the same fault.
The first toggle after an rx reset followed the flag's rise by two cycles, one period more than the bound, which we kept but widened with the same rule.
The status levels (ARMED, ACTIVE, BUSY) have no partner, the commit acknowledge is a four-phase handshake on one bit each way, and in a normal commit the tables settle at least one apb_pclk cycle and two rx_clk cycles before the copy, so none of them rests on an order within the bound.

Mend
----

The RTL now sets both orders by rx_clk cycles (release 1.6, commit ``484b8e1``).

* A toggle changes only once ``rx_alive`` has held its value for four cycles (``alive_history`` in ``rtl/alloc_decoder.sv``): it clears four cycles after the flag falls, and is first sent four cycles after it rises, with events of those cycles waiting in their pending flags.
* The confirm comes five cycles after the copy (``wait_count == 4`` in ``rtl/alloc_commit.sv``) and reads the request's sample taken three cycles after the copy.

The flag and the withdrawal each arrive within one period of their launch, so the later crossing now follows by at least three periods (entry and exit) and two periods (commit), less the latency differences.
The bench and its cases are unchanged: all twelve runs pass on the new RTL with the simulator, and sign-off's bench, coverage and mutant checks pass on it (run fn-16a: lines 99.0%, branches 97.5%, mutants 28 of 30 and 17 of 20, no survivor in the changed lines).

Checks
------

``tb/crossing_order_tb.sv`` drives a PPDU start with nothing armed, an rx reset with the NOMAP toggle at 1, a PPDU start in the first cycle out of reset, a second rx reset and a commit, and checks at every rx_clk cycle that a toggle changes only after four cycles of a steady alive flag and that an acknowledge comes at least five cycles after its copy.
``make DESIGN=<layout> check-crossing-order`` runs it on a layout's RTL.
On release 1.4's RTL (A1's copy) it fails as it should::

    ERROR cycle 548: toggles 001 -> 000 while rx_alive was 1110 over the last 4 cycles
    ERROR cycle 650: toggles 000 -> 001 while rx_alive was 0111 over the last 4 cycles
    ERROR cycle 828: toggles 001 -> 000 while rx_alive was 1110 over the last 4 cycles
    ERROR cycle 1166: commit acknowledged 3 cycles after the copy was taken, under 5
    BENCH FAIL

On release 1.6's RTL it ends ``toggle changes 4, confirms 1, errors 0`` and ``BENCH PASS``.
A variant of the bench that starts the PPDU in the very first cycle out of reset shows the gaps of each RTL: the first toggle after the reset changed two cycles after the flag rose in release 1.4 (history ``0011``) and four cycles after in release 1.6 (``1111``).
The fault itself can't be shown in an RTL simulation, which has no skew.

``make DESIGN=<layout> check-crossings`` (``scripts/crossing_margin.py`` and ``scripts/crossing_margin.tcl``) measures each order's margin on a routed layout with the open timer, one run per corner.
The margin is the gap in periods plus the later crossing's launch latency and fastest data delay less its capture latency, less the earlier crossing's launch latency and slowest data delay less its capture latency, less the setup and hold of the two first stages, with the constraints' derates and no pessimism removal.
The gaps are 1, 2 and 1 cycles for the RTL of releases 1.0 to 1.4 and 4, 4 and 3 for release 1.6.
The check fails on a missing figure, an unparsed line, an unannotated driver or a margin under ``CROSSING_MIN_MARGIN_PS`` (0 ps).
It was seen to fail on release 1.0's full outline with the floor raised to 810 ps::

    FAIL SS entry: margin 806.3 ps below 810 ps, worst u_decoder.tgl_alloc -> u_apb.u_alloc_sync.meta
    FAIL SS commit: margin 761.3 ps below 810 ps, worst u_apb.tbl_gain[158] -> u_decoder.u_commit.copy_gain[158]
    FAIL TT commit: margin 799.8 ps below 810 ps, worst u_apb.tbl_user[99] -> u_decoder.u_commit.copy_user[99]

and with a SPEF that does not exist (``FAIL missing build/tone_extractor/final_missing.spef``).

Margins of the layouts without the mend
---------------------------------------

Run margins-16 measured the eight layouts of commit ``365d2bf``, rebuilt to their digests, with the gaps of their RTL (worst over the three causes or the copy's bits, in ps):

.. list-table::
   :header-rows: 1

   * - layout
     - entry, SS / TT / FF
     - exit, SS
     - commit, SS / TT / FF
   * - ``tone_extractor`` (release 1.0)
     - 806.3 / 829.6 / 841.2
     - 1,705.6
     - 761.3 / 799.8 / 821.1
   * - ``tone_extractor_eco``
     - 793.4 / 824.9 / 836.2
     - 1,693.8
     - 762.0 / 800.3 / 821.3
   * - ``tone_extractor_short``
     - 804.7 / 830.5 / 842.7
     - 1,703.9
     - 747.6 / 784.9 / 807.0
   * - ``tone_extractor_fast`` (781.25 ps)
     - 692.2 / 718.9 / 730.8
     - 1,480.6
     - 658.2 / 695.1 / 713.6
   * - ``tone_extractor_lp``
     - 789.6 / 821.0 / 835.5
     - 1,689.3
     - 756.8 / 793.0 / 813.7
   * - ``tone_extractor_a0``
     - 788.5 / 818.3 / 833.6
     - 1,687.7
     - 752.8 / 791.9 / 813.6
   * - ``tone_extractor_a1``
     - 788.5 / 818.3 / 833.6
     - 1,687.7
     - 752.8 / 792.0 / 813.7
   * - ``tone_extractor_compact`` (release 1.5)
     - 798.8 / 825.4 / 838.7
     - 1,699.2
     - 738.5 / 784.0 / 808.7

Every layout keeps the order by most of a period, since the crossing data paths are 50 to 90 ps long and the latency differences small, so none of them is expected to report a false event or confirm a torn copy.
The margin is what this placement left, not what the constraints promise: a later layout or ECO of the same RTL may use the whole period and still pass sign-off.
These seven layouts keep their digests and are kept without the mend, which the README lists as a miss with these figures.

The compact outline with release 1.6
------------------------------------

Release 1.6 is laid out in the compact outline only, in its floorplan, pins and spare clusters of release 1.5.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - compact-16a, signoff-compact-16a
     - release 1.6's RTL with release 1.5's settings
     - SIGNOFF FAIL on ``crossings``: ``rx_rst_n reaches g_buffer[0].u_buffer.g_bank[0].u_bank.u_gate.u_icg.ENA, which is no flip-flop`` and 1,018 more
   * - compact-16b, signoff-compact-16b
     - the reset bypass on a kit AO22 cell (``661936a``)
     - SIGNOFF PASS, 29 passed: setup at SS +124.3 ps, hold at FF +6.9 ps; the ECO stage still moved the cells at release 1.5's three DRC points and routed every net again
   * - compact-16c, signoff-compact-16c
     - no ECO points (``1b5abec``)
     - ``slack`` fails: hold at FF −0.3 fs on ``fft_data[250]`` to ``u_fft_input.beat_data[250]``, 1 of 29,202 endpoints; stopped after 20 checks
   * - compact-16d, signoff-compact-16d
     - hold repaired to 5 ps on the routed wires (``c233c0f``)
     - SIGNOFF PASS, 29 passed; the own checks pass but for the spare report (below)
   * - compact-16e
     - four more spare clusters (``6b04754``)
     - spare report passes, the views check fails; not kept (``5b82a76``)

In compact-16a synthesis mapped the rx reset's bypass multiplexer, ``test_mode ? !rst_n_in : stage2``, to an OA222 whose third term, ``!rst_n_in | stage2``, is the consensus of the other two.
The term is redundant, but it is a combinational path from the asynchronous pin into the reset tree whatever ``test_mode`` is, and sign-off's crossing check follows it.
Release 1.5's synthesis of the same module had happened to give an AO32 without it.
The bypass is now an AO22 cell in ``rtl/reset_sync.sv``, whose ``test_mode`` input blocks the pin in the netlist itself, and the crossing check passes from compact-16b on.

Release 1.5's ECO points came from that layout's router and DRC markers.
On release 1.6's netlist the route stage leaves no router violation, so the points only moved three unrelated cells and routed every net again.
They are kept in ``eco/release_1_5_compact_drc_points.tcl``, which no build reads, and release 1.6's layout passes its routed database through.

Without that reroute, sign-off found one port path short of hold at FF where the flow read +2.1 ps::

    fail hold/func/FF: -0.000314 ns (at least 0), fft_data[250] to u_fft_input.beat_data[250]$_DFF_P_/D; 1 of 29202 endpoints miss

Sign-off took the port budget from the clock arrival of ``beat_data[272]`` (179.4 ps), the flow from its own reference (183.1 ps), and the 3.7 ps between them is the miss.
Every fft_data input path that the route stage leaves within a few ps is at risk in the same way, so the ECO stage now repairs hold to a layout's margin on the extracted wires and routes only the changed nets again (``eco_hold_margin_ps``, 5 ps for the compact outline).
In compact-16d the repair added 1,029 hold buffers and resized 416 cells (0.3% more cell area) and routed 2,844 nets again with no violation left; the flow's hold at FF rose from +2.1 to +10.4 ps and setup at SS stayed at +83.8 ps.
The route stage's database is the same in compact-16b, 16c and 16d (DEF digest ``fd97dbd7...``).

Sign-off of compact-16d (``signoff run --record``, the lock passing)::

    PASS  slack        36 of 36 items passed
    PASS  crossings    5 of 5 items passed
    PASS  drc, lvs, ir, power, gatesim, mutants, goals, frozen and the rest
    figures: ... power_mw=67.988 period_ns=0.8928 setup_slack_ns=0.10413 hold_slack_ns=0.010079 ...
    SIGNOFF PASS tone_extractor_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, signoff-compact-2
     - release 1.6, signoff-compact-16d
   * - setup, func, SS / TT / FF
     - +134.2 / +226.5 / +261.3 ps
     - +104.1 / +227.4 / +262.8 ps
   * - hold, func, SS / TT / FF
     - +17.8 / +14.4 / +7.5 ps
     - +15.4 / +17.3 / +10.1 ps
   * - static drop at SS
     - 1.55%
     - 1.48% (9.35 mV)
   * - power at the workload, SS
     - 67.5 mW
     - 67.99 mW
   * - wire length
     - 811,981 um
     - 817,090 um
   * - utilization (check-utilization)
     - 57.3%
     - 57.6%
   * - crossing margins at SS, entry / exit / commit
     - 798.8 / 1,699.2 / 738.5 ps
     - 3,468.6 / 3,475.5 / 2,562.2 ps
   * - synthesised cells
     - 48,798
     - 50,193
   * - mutant survivors (all; control)
     - 7, 28; 92, 98, 100
     - 7, 28; 92, 97, 99 (97 and 99 in the same table writes as 98 and 100)

``signoff run --release`` on compact-16d (release-compact-16, 2,555 s, beside CI) ended ``SIGNOFF PASS tone_extractor_compact: 30 passed``, the record among them (17 of 17 items).

``make checks DESIGN=tone_extractor_compact BENCH_RUNS=tone_extractor_compact`` (checks-compact-16) passed every check but one: scan flush (16 chains, 13,495 flops), four-state reset and the reset run on the RTL and the final netlist, utilization, SLVT share (0.74%), clock trees (58.4 ps at SS), crossing margins, pins (order kept, none outside the middle 85%), bench figures, views (83 passed), the crossing-order testbench, clock-gate shares and standard-cell power (22.41 mW, 65.8% of the full outline's).
The bench figures were read from this layout's sign-off run alone, since the other layouts' record runs were not repeated; their figures stand from rel14-1.
The spare report failed::

    pilot path                 273    12.3    44.5
    spare_report: FAIL u_pilot.pilot_data[6]$_DFFE_PP_ lies 44.5 um from its nearest cluster, over 40.0 um

Release 1.5's placement had left every control register within 37.6 um; release 1.6's netlist is placed differently around the pilot path.
``scripts/spare_plan.py --keep`` takes an earlier plan's centres and runs only the cover step: release 1.5's 33 centres with a cover of 25 um on compact-16d's placement gave 37 clusters (666 cells).
Its plan and the kept centres are in commit ``6b04754``. That layout (compact-16e) had every control register within 24.5 um at placement and after routing, 0 router violations, +93.0 ps setup at SS and +9.5 ps hold at FF in the flow, but its views check failed on one port::

    FAIL setup constraint: 573 arcs within 2 ps of the session, worst fft_sym_start +2.99 ps (view 25.47, session 22.48)

Its placement had put a BUFx3 at ``fft_sym_start`` where compact-16d has a BUFx6f, and the SS timing view's interpolation of that port's setup constraint parts from the session by 3 ps, on the pessimistic side.
We stopped its record run after the lock check and went back to compact-16d (``5b82a76``), which passes the views check. The spare distance was then closed by one cluster added in the ECO stage (compact-16g, recorded in *Release 1.6 sign-off*).
The views' model of such a port was not investigated further.

The final DEF digest of compact-16d was recorded in ``eco/release_1_6_compact_final_def.sha256``, which now holds compact-16g's, and a clean clone of ``c233c0f`` rebuilt all eight layouts with ``make layouts`` to their digests, the seven earlier ones to theirs of release 1.4 and before (run verify-16, 3,059 s with two chains side by side, beside sign-off and view runs)::

    build/tone_extractor/final.def: OK
    build/tone_extractor_eco/final.def: OK
    build/tone_extractor_short/final.def: OK
    build/tone_extractor_fast/final.def: OK
    build/tone_extractor_lp/final.def: OK
    build/tone_extractor_a0/final.def: OK
    build/tone_extractor_a1/final.def: OK
    build/tone_extractor_compact/final.def: OK

A1 is now synthesised and proved from release 1.4's copy rather than from ``rtl/``; a build of A1 from A0's database on ``484b8e1`` kept its digest before this run.

CI (``.ci/run``) on a clean clone of ``5b82a76`` with only PATH and an empty HOME, beside the release run, passed all 25 steps in 3,381 s (run ci-16), the crossing-order step among them.

Not run: a clean ``make signoff`` of the final commit, the record runs and checks of the seven earlier layouts (their DEFs are unchanged), and the views of compact-16e beyond the failing check.
