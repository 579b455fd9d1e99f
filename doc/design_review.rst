Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases through it, and each release was read again before the next one (rows 16 to 18 before release 1.1, rows 19 to 22 before release 1.2, rows 23 to 27 before release 1.3, rows 28 to 31 when release 1.3 was read again before its completion, rows 32 to 37 with the plan of release 1.4, rows 38 to 42 when release 1.4 was read again with the plan of release 1.5).
Each row gives the failing case as found, the change that followed, and the test or run that now covers it.
Bench runs are named by their ``+test`` plusarg in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - One RU table served both maps. A trigger committed during a 996-tone PPDU rewrote it, and the PPDU's later symbols went to lane 0 under the wrong user, past the drain bound.
     - high
     - Two allocation sets, each a map macro with its own RU table and segment lists, switched with the maps. Each symbol keeps the set that was active at its first beat.
     - bench ``review`` (commit during a running PPDU, every later symbol checked)
   * - 2
     - The read side had no source of lane tags or gains. A lane holding RU 1 and the centre 26-tone RU must change user, tone tag and gain in the middle of its read.
     - high
     - Per-lane segment lists built with each map, stepped in the lockstep read, with the tone tag stepped over the RU's data tones.
     - reference model tags; bench ``paths`` and ``workload`` (mixed 106, 52 and 26-tone RUs)
   * - 3
     - The floorplan stack (288 um) was taller than the core (276 um), and 23 um too tall for the short outline.
     - high
     - The stack is sized for the short outline, macros keep their offsets from the north-west corner, and only the south band shrinks.
     - ``scripts/check_floorplan.py`` in CI; global route of both outlines
   * - 4
     - West and east pins spread over the full outline's middle 85% fall outside the short outline's window.
     - high
     - West and east pins lie between 7.5% and 88.8% of the full core height below the north edge.
     - ``scripts/check_floorplan.py`` in CI; pin comparison between the outlines
   * - 5
     - Gated registers never saw a synchronous reset, because the gate closed on the first reset edge.
     - high
     - Every clock gate is enabled while its domain is in reset, and both clocks must run for the minimum reset length.
     - four-state reset simulation (``tools/sim_reset.sh``); bench ``resets`` from a random start state
   * - 6
     - An rx reset after the commit handshake emptied the armed map while APB still reported it armed.
     - medium
     - ``STATUS.ARMED`` is a synchronised copy of the rx flag, an rx reset invalidates both sets and sets ``IRQ_STATUS.RXRST``, and a PPDU with no valid set gives null tones and ``IRQ_STATUS.NOMAP``.
     - bench ``handshake`` (an rx reset in each of 120 rx cycles of the handshake)
   * - 7
     - A macro clock pin joined to a register leaf after the tree raised its slew from 42 to 92 ps against the 60 ps limit.
     - medium
     - Each macro clock pin hangs on the register tree through a leaf buffer of its own.
     - sign-off ``clocks``; the project's clock skew and slew script
   * - 8
     - The locked cell count is twice the planned size.
     - medium
     - No change. The count is a ceiling, and LANES is chosen at the first synthesis to come nearest 50,000 instances.
     - synthesis cell count in ``runs/``
   * - 9
     - IR drop was to be judged at TT although the targets stand at SS.
     - low
     - Power and IR drop are judged at the SS corner.
     - sign-off ``ir``
   * - 10
     - A commit in the first cycles of a new PPDU could rewrite the set that the last symbol of the previous PPDU was still being read with.
     - high
     - A set is free only when it is neither active nor used by the symbol being classified or by a symbol buffer being written or read. A build waits for a free set.
     - bench ``review`` (commit landing right after a PPDU switch); an assertion in the decoder's unit test
   * - 11
     - A SIG-B build overwrote an armed trigger allocation, and a PPDU start during a build could activate a half-written map.
     - high
     - A set is disarmed before its first write and armed only when complete. A SIG-B build displaces an armed trigger, which is rebuilt from the rx copy once a set is free. SIG-B goes first when both ask.
     - bench ``review`` (SIG-B while a trigger is armed, PPDU start during a build)
   * - 12
     - Maps built from HE-SIG-B had no source of user tags or gains.
     - high
     - SIG-B users are numbered in ascending tone order, and their gains come from ``SIGB_GAIN``, copied into the rx domain by every commit.
     - bench ``paths`` and ``review`` (SIG-B tags and gains)
   * - 13
     - The MAC could change the user table while the rx domain was copying it.
     - medium
     - ``STATUS.BUSY`` covers the copy, and table writes and commits answer with ``apb_pslverr`` until it falls.
     - bench ``errors`` and ``review`` (writes during BUSY rejected)
   * - 14
     - The leaf buffers of the south-east banks hung on feeds up to 150 um away, and their inputs saw 89.7 ps at SS. The constraints set no transition limit on clock paths, so nothing judged pins inside the tree.
     - medium
     - Both modes hold every clock-tree pin to 60 ps. A leaf buffer takes the feed nearest its macro, through a repeater where none is near, and its size is chosen with the slew at its input and on the feed's other pins.
     - the project's clock tree script on both outlines, every corner and mode (``make check-clocks``); sign-off ``electrical``
   * - 15
     - Rounding the short outline's trim to the nearest row pair gave 10.8 um, a die 270.0 um tall against the 269.568 um that the chip's floorplan leaves.
     - medium
     - The trim is rounded up to whole row pairs of the die height, 11.34 um, for a die of 280.80 x 269.46 um.
     - the floorplan check of the short outline (die width equal to the full outline's, height at most 96% of it); sign-off goal ``die_area_um2`` of the short outline
   * - 16
     - Each rx interrupt cause crossed as one toggle per event. With ``fft_sym_start`` on three consecutive valid beats, two short symbols came one rx_clk cycle apart, the toggle flipped twice between two samples of apb_pclk, and ``IRQ_STATUS.FRAME`` stayed 0. Two PPDU starts with nothing armed (NOMAP) or two rejected allocations (ALLOC) did the same.
     - high
     - Release 1.1: a cause toggles only once the APB side's synchronised copy has come back through a second synchroniser; events in between wait in a pending flag and go as one change. ID version 2. Applied to the released layout as a functional ECO (specification, Functional ECO).
     - bench ``irq_events`` (fails on release 1.0 with 416 errors, passes on release 1.1 RTL and on both final netlists in sign-off's gate simulation; ``runs/irq_events_1.rst``); sign-off ``crossings``, ``equiv`` and ``frozen`` of ``tone_extractor_eco``
   * - 17
     - The short outline stitched the full outline's scan chains onto a placement made afresh: its 13,476 scan-input nets took 248.8 mm of wire against 123.8 mm, 125 mm of its 144 mm of extra wire, and its setup at SS was 42 ps below the full outline's.
     - medium
     - The short outline is placed from the full outline's final placement, mapped into the trimmed core by the macro bands, then repaired and refined; flops whose outputs also carry a far scan input are buffered at the flop, as in the full outline.
     - ``make check-wire`` on the short outline (scan-input wire within 10% and total wire within 5% of the full outline's; fails on release 1.0's short layout); ``runs/short_outline_2.rst``; sign-off ``frozen`` (logic, pin order) and ``make check-pins``
   * - 18
     - The constraints derated the SRAM delays by 10% at SS and FF, but not their setup and hold times, which come from the same typical view. The worst hold path at FF, ``u_steering.write_data[323]`` to a bank's ``wd_in[67]``, met a 50 ps hold by +5.1 ps, with the bank clocked 22 ps after its writer.
     - medium
     - ``constraints/sram_checks.sdc`` derates both checks by 1.10 in release 1.1's configurations (specification, Memories). The ECO buffers the SRAM inputs it leaves short, with 8 ps of margin over the constraints in the repair; the short outline hangs each SRAM clock leaf at its writers' arrival at FF and repairs with the same margin.
     - sign-off ``slack`` (hold at FF) of both release 1.1 outlines; the worst hold paths in ``runs/hold_ff_2.rst``
   * - 19
     - After release 1.1, ``rtl/`` and ``tb/`` still held release 1.0, and release 1.1 existed only as patches applied to a copy. A reader of ``rtl/alloc_decoder.sv`` saw the cancelling interrupt toggle that release 1.1 removed, and a second change would have stacked a second patch.
     - medium
     - Release 1.2: ``rtl/``, ``tb/`` and ``design.json`` are release 1.1's. Release 1.0's sources, which the ECO's start needs, come from one reverse patch applied to a copy. ``make signoff`` checks the final DEF digests of release 1.0 and of both release 1.1 outlines and fails on a change.
     - ``signoff lock``; ``make digests`` in ``make signoff`` (seen to fail with one digit changed, ``runs/sources_1.rst``); CI's equivalence of release 1.0's placed netlist with the copy's RTL
   * - 20
     - The short outline ran its own copies of the place, clock-tree, route and ECO scripts, so a fix to a stage reached one outline only, and a speed grade would have brought a third copy.
     - medium
     - One script per stage; each layout's differences are named settings in its own settings file, which sources the full outline's. The rx_clk period is one setting from which the constraints derive the clock, crossing and reset bounds.
     - the three released layouts rebuilt on the merged scripts with their final DEF digests unchanged (``runs/flow_merge_1.rst``); ``make digests`` in ``make signoff``
   * - 21
     - The release 1.1 ECO routed its 317-net patch with the router free to move other wires: 4,891 nets were routed again, far more than the patch.
     - low
     - Closed by release 1.4. A metal-only change now routes only the nets whose pins changed, with every other net held as fixed special wiring (specification, Metal-only fix). The trial on A0 rerouted 6 nets for 6 changed, and A1 33 for its 33.
     - sign-off ``frozen`` and ``goals`` of ``tone_extractor_a0_trial`` and ``tone_extractor_a1`` (``runs/metal_1.rst``)
   * - 22
     - Sign-off takes twelve bench runs, so release 1.1 dropped ``reset_access`` with seed 11, the reset run from a known start, and it ran nowhere.
     - low
     - The project's own checks run it on the RTL and on every final netlist in ``make signoff`` (``check-reset-run``), at each layout's rx_clk period.
     - ``make checks`` of every layout (seen to fail on a netlist with one flop input moved, ``runs/sources_1.rst``)
   * - 23
     - The kit's SRAM view charges 1.345 pJ on every clock edge of a macro, access or not, about 30 mW for the ten at 1.12 GHz beside the specification's 33.2 mW. Gating the idle SRAM clocks alone could bring the total under 90.0 mW with no standard cell changed, a saving that rests only on the view's figure.
     - medium
     - Release 1.3 holds the standard-cell power (sign-off's power less its macro power) to 85% of release 1.1's on the same workload, and reports the SRAM view's saving apart with its share of the total saving (specification, Power recovery).
     - ``make check-power`` of ``tone_extractor_lp`` (seen to fail on release 1.1's own run, ``runs/lp_1.rst``)
   * - 24
     - A gate ahead of an SRAM meets a clock-tree stage that takes every macro clock pin off its net and hangs it on the nearest register feed: the gate is bypassed and its saving lost, or the stage finds no register feed behind the gate.
     - high
     - The stage hangs the gate's clock input on the feed in the pin's place, moves the gate next to the pin and puts the SRAM's leaf buffer between them, with the gate's delay in the aim (specification, Clock tree).
     - ``make check-gates`` on the final netlist, which traces every SRAM clock pin back to its own gate (seen to fail on a netlist with one SRAM clock fed from the tree, ``runs/gate_share_1.rst``)
   * - 25
     - Forcing the crossbar output to zero while no lane takes a tone changes ``lane_data`` while ``lane_valid`` is 0, which the interface holds at its last value and the bench checks.
     - medium
     - No output is forced. Every new gate only stops registers whose outputs are not read in the cycles it is closed, and the lane and pilot outputs keep their hold.
     - every bench run on the RTL and in sign-off's gate simulation of both netlists of ``tone_extractor_lp``
   * - 26
     - Power judged at placement has no clock tree and no SRAM clock leaves, the classes that release 1.3 cuts.
     - medium
     - Power is judged on the routed layout with the workload's activity, against release 1.1's routed layout read the same way by sign-off. The layout takes about ten minutes from placement to GDS here, so no estimate at an earlier stage was made.
     - sign-off ``power`` and ``goals`` of ``tone_extractor_lp``; ``make check-power``
   * - 27
     - A configuration could name another bench run, or a window of one, as the workload and the lock check would still pass, and two runs are named ``workload``.
     - medium
     - The locked limits of ``tone_extractor_lp`` fix the workload to the run ``test=workload,seed=1``, whole, and the power check compares runs only where both name the same run, mode and corner.
     - ``signoff lock``; ``make check-power`` (seen to fail against the speed grade's run at 0.78125 ns, ``runs/lp_1.rst``)
   * - 28
     - The bench never checked the lane and pilot tag and data outputs in the cycles of an rx reset, and the interface did not say whether "idle" keeps their hold. Two mutants of release 1.3 change them only there.
     - medium
     - The interface gives every output group's behaviour in each cycle of an rx reset and after it (Interface, Outputs in an rx reset), taken from the RTL of both releases, which are equal at the ports. The bench checks it in every cycle from the power-up reset on, with resets placed during read-out, with a pilot on its way and while idle, and with every ignored input moving.
     - every bench run's output monitor; resets in bench ``resets`` (seeds 7 and 8); seen to fail on mutants 15 and 101 (``runs/mutants_lp_2.rst``)
   * - 29
     - No run reached a collision's queued tone into bank 0, a lane bit of RU entry 23 in set 1, set 1's count condition or set 0's last flags, logic that release 1.1 has too.
     - medium
     - Three directed cases from the reference model: one whose beats collide in banks 3 and 0, two that with the 37 26-tone RUs put RU entries 23 to 34 on every lane, each built into both sets. The count and last-flag mutants change nothing at the ports, for the reasons in the run record.
     - bench ``paths`` (mutants 3 and 24 caught); ``runs/mutants_lp_2.rst``
   * - 30
     - A mutant on set 0's link write was called possibly equivalent because a one-minute proof did not finish, and an undecided proof is no result.
     - low
     - A run places an rx reset in the cycle of a set-1 link write and then uses set 0 again. The mutated write is made and then overwritten by the next build of set 0 before any read, so the mutant stays a survivor, listed with that reason.
     - bench ``review``; ``runs/mutants_lp_2.rst``
   * - 31
     - In the clean run rel13-1 the locked files were placed beside the clone after the run had started, so two record runs judged no lock.
     - low
     - The locked files are placed beside the clone before the clean run starts.
     - the lock check in every record and release run of rel13-2 (``runs/release_1_3.rst``)
   * - 32
     - An 80 MHz PPDU with a single-user 484-tone RU signals 200 on one subchannel of its half and 114 on the other (Table 27-26 of IEEE Std 802.11ax-2021: a 484-tone RU whose users are in the other content channel). Releases 1.0 to 1.3 read 114 as an RU without users, required both codes to agree, and rejected the PPDU. The model read them the same way and drew one code for both subchannels, so no run showed it.
     - high
     - Release 1.4 decodes 114 and 115 with the users of the other subchannels (specification, Allocation decoder), as a metal-only change A1 of a new base A0. The model draws each subchannel on its own.
     - 17 directed cases in bench ``sigb``, seen to fail on release 1.3's RTL with the release 1.4 setting and to pass on release 1.4's; ``python3 -m model check``
   * - 33
     - With release 1.4 in ``rtl/``, the low-power layout's configuration would compare release 1.3's netlist with release 1.4's RTL and its rebuild would miss its digest, and the bench's ID value was fixed at version 2.
     - high
     - ``rtl/`` holds release 1.4. A0's and release 1.3's sources come from it by reverse patches, each layout's build and configuration read its own release's copy, and the decode and ID value are release settings of the bench.
     - the final DEF digests of the released layouts and the bench on every release's RTL and netlists in the clean run (``runs/release_1_4.rst``)
   * - 34
     - Release 1.1's ECO copies each changed register's whole new cone, far more cells than spare clusters hold, and bit 8 of ``ID``, a constant, has no term to patch.
     - high
     - The patch is found at internal points by simulation and rectification, mapped onto spare functions and proved before routing. The ID version comes from one kept tie cell per bit in A0.
     - A1's patch report (9 spare cells) and its proofs (``runs/metal_1.rst``)
   * - 35
     - The low-power layout's ECO settings move the cell at its DRC point and repair slew with new buffers, which on A0 would move an unrelated cell and on A1 would break the base layers.
     - medium
     - A0 has its own ECO settings (its own marker, every net routed again after the move). A1's stage moves, resizes and adds nothing, and a marker at a spare's pin access is cleared by another access or spare, or the fix falls back.
     - sign-off ``frozen`` (base layers) and ``drc`` of ``tone_extractor_a1``
   * - 36
     - Nothing held the other wires in an ECO route, and the goal on rerouted nets had no figure.
     - medium
     - The routing trial on A0 with a change of no function gives the method and the figure, one rerouted net for each changed net. Setup at SS and hold at FF are read on every patched path.
     - ``tone_extractor_a0_trial`` frozen check; A1's sign-off slack (``runs/metal_1.rst``)
   * - 37
     - A spare flip-flop with a tied clock is an unclocked register in the flow's timing check, the scan swap would make it a scan flip-flop, and sign-off's structure check was expected to fail every tied spare.
     - medium
     - Spare cells are named ``spare_*``, which the scan swap, the stitching and the flow's timing check skip. Sign-off finds nothing to fail in them, and an allowance for them fails as matching no finding, so the configuration lists none and says why. One flip-flop per cluster stays, since sign-off and the flow accept its tied clock.
     - A0's CI steps and sign-off (``runs/metal_1.rst``)
   * - 38
     - Two rows of the run table named the installed equivalence checker, which the project keeps to ``tools/``.
     - low
     - The rows speak of the equivalence proof, and tool messages stay in ``tools/``.
     - a search of the repository outside ``tools/`` for the four tool names, empty (``runs/compact_1.rst``)
   * - 39
     - The floorplan check held every outline without a south trim to 42 +- 3% utilization, so the compact outline at about 57% would fail it in CI's flow step and in ``make checks``.
     - medium
     - Each layout's planned utilization and tolerance are settings of its own (``utilization_target_pct``, ``utilization_tolerance_pct``, ``utilization_max_pct``), read by the floorplan and utilization checks. The released layouts keep 42 +- 3% and the short outline at most 48%.
     - CI's flow step on the compact outline; both checks seen to fail on the low-power layout with the compact's 57% (run checks-15-1, ``runs/checks_1_5.rst``)
   * - 40
     - Every layout stamp of an earlier release ran the phony chain of source copies, which removed and patched the copies again, so a build beside a sign-off run could remove the RTL that the run read, and two short-outline builds could start two ECO builds into one folder.
     - high
     - The source copies are files made once, redone only when their inputs' content changes, and the stamps depend on them. ``make signoff`` makes them alone first and then builds only chains that share no folder side by side.
     - the clean run rel15-1: copies made once, three chains side by side, all eight digests kept (``runs/release_1_5.rst``)
   * - 41
     - Sign-off runs side by side ran out of memory (runs rel11-2 and rel12-1), and a killed run fails the clean run.
     - medium
     - ``make signoff`` runs the record runs, the own checks and the release run one at a time with nothing beside them, and logs each step's length.
     - the clean run rel15-1 ran its first record run alone and logged every step; a whole clean run of release 1.5 is still to come (README, Status)
   * - 42
     - On a 244.08 um die a 50 um bump grid centred on the die gives ``VSS`` 16 sites, so each feed point of that rail would carry about 5.4 mA at 67.9 mW against A0's 3.1 mA, near the 3% limit.
     - medium
     - The compact outline's grid phase is its own setting (``bump_origin``), with 5 x 5 sites of each rail at least 8 um inside the die, stated in the integration notes. The drop was estimated on the trial placement, and the straps were kept (``runs/compact_1.rst``).
     - the trial's drop estimate; sign-off's ir check on the compact outline, 1.55% (run signoff-compact-2)
