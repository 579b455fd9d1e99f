# Sado-RUX tone extractor

Sado-RUX is the 802.11ax uplink OFDMA tone extractor of an 8x8 access point.
It takes the FFT output of an 80 MHz, eight-chain receiver, two tones of all chains per cycle, decodes the RU allocation (from the HE-SIG-B common field or from a trigger frame's user list written over APB), drops null tones, sends pilots to their own stream and hands each user's data tones, scaled by the user's gain, to one of three equalizer lanes.
It is one flat block in ASAP7 with ten SRAM macros (two symbol buffers of four 256x256 banks and two 256x32 tone maps) and about 49,000 synthesized instances.
It is delivered in seven layouts: `tone_extractor`, 280.80 x 280.80 um at 1.12 GHz; `tone_extractor_short`, 280.80 x 269.46 um at 1.12 GHz, which gives up the south of the die to the channel estimator; from release 1.2, `tone_extractor_fast`, the full outline's die and pins at 1.28 GHz; from release 1.3, `tone_extractor_lp`, the full outline's die and pins at 1.12 GHz with clock gates on the SRAMs and on the seldom-written registers, at 68.5 mW against 100.0 mW; from release 1.4, `tone_extractor_a0`, the low-power layout's function and floorplan with 504 spare cells, and `tone_extractor_a1`, its metal-only revision that fixes the SIG-B decode of 484 and 996-tone RUs; and from release 1.5, `tone_extractor_compact`, at 1.12 GHz in a 244.08 x 244.08 um die, a quarter less area, for a chip that carries two of these blocks, which from release 1.6 carries release 1.6's function: release 1.4's, with the interrupt and commit crossings kept in order by rx_clk cycles.

<img src="doc/layout_eco.png" width="160" alt="Routed layout of release 1.1's full outline: eight symbol-buffer banks in two rows around the spine, tone maps in the west band"> <img src="doc/layout_short.png" width="160" alt="Routed layout of release 1.1's short outline: the same macro rows, the die 11.34 um shorter"> <img src="doc/layout_fast.png" width="160" alt="Routed layout of release 1.2's speed grade: the full outline's floorplan laid out again at 1.28 GHz"> <img src="doc/layout_lp.png" width="160" alt="Routed layout of release 1.3's low-power layout: the full outline's floorplan laid out again with its clock gates"> <img src="doc/layout_a0.png" width="160" alt="Routed layout of release 1.4's base A0: the low-power layout's floorplan with 28 spare clusters"> <img src="doc/layout_a1.png" width="160" alt="Routed layout of release 1.4's A1: A0 with nine spare cells wired into the SIG-B decode, metal and vias only"> <img src="doc/layout_compact.png" width="140" alt="Routed layout of release 1.6's compact outline: the same two macro rows in a 244 um die, with narrow bands and channels">

The routed layouts: release 1.1's full outline, release 1.1's short outline, release 1.2's speed grade, release 1.3's low-power layout, release 1.4's A0 and A1, and release 1.6's compact outline, left to right at one scale, drawn by `make doc/layout_<name>.png` from final DEFs that keep their recorded digests. `doc/layout.png` is release 1.0's full outline (`make doc/layout.png`).

## Release 1.6

Release 1.6 puts the interrupt and commit crossings in order by rx_clk cycles, in the compact outline, in the layouts of commit `d499ca3`, which the later commits keep.

- **All eight layouts are signed off in one clean run.** `make signoff` of `d499ca3` on a fresh clone (run rel16-1) rebuilt all eight layouts to their recorded digests, passed the routing trial's frozen check, gave SIGNOFF PASS on all seven outlines with `--record`, passed the project's own checks on all seven, and gave `signoff run --release` SIGNOFF PASS on the compact outline with the lock and the record passing (30 passed, 916 s), in 13,644 s (227 minutes) with exit status 0. Its record runs compared no lock, since the locked files were placed beside the clone only after they had started; the record runs of the two changed layouts on the same DEFs, signoff-compact-16g and signoff-lp-3, compared it and passed, and the locked files equal the committed ones. [runs/signoff_1_6.rst](runs/signoff_1_6.rst) records the run.
- `tone_extractor_compact` is **signed off** with release 1.6's RTL. Its final netlist is proved equal to `rtl/` by sign-off's equiv and rtl checks.
- Six layouts of earlier releases are unchanged, byte for byte, since release 1.4 (verify-16, rel16-1). The low-power layout's ECO now sizes one apb_pclk driver (below).
- **Miss: the seven layouts of releases 1.0 to 1.4 keep the crossings without the mend.** In each, a false NOMAP, FRAME or ALLOC at an rx reset and a torn commit copy at an APB reset are kept out by the margin that its placement left, which the constraints do not promise. The measured margins (runs margins-16 and rel16-1, worst at SS) are at least 692 ps at an rx reset and 658 ps at a commit, in the speed grade, and at least 788 ps and 747 ps in the other six.
- **Spare distance closed in the compact outline.** The ECO stage adds one spare cluster of 18 cells on the routed layout near the pilot path and routes the nets around it again with its ties. Every control register lies within 34.0 um of a cluster (limit 40), the router leaves no violation, and the spare report passes in rel16-1.
- **Low-power layout clock slew closed.** `tone_extractor_lp:electrical:slew/func/SS` and `slew/shift/SS` are met: the ECO stage sizes the driver of `clkbuf_leaf_10_apb_pclk` and `clkbuf_leaf_11_apb_pclk`, `clkbuf_2_1__f_apb_pclk`, from BUFx12 to BUFx16f, and routes every net within 1 um of the cells on its nets again with no violation left. On sign-off's own extraction of the layout the worst apb_pclk tree pin is `clkbuf_leaf_11_apb_pclk/A` at 59.18 ps at SS in both modes, 0.8 ps inside the SDC's 60 ps clock-path limit (run clocks-lp-3s). `check-clocks` times every tree on the views' extraction, which is made as sign-off extracts, as well as on the layout tool's own, and passes on all seven layouts in rel16-1. The sign-off command on this machine does not report clock-path transition against that limit, so these figures come from the project's check. The layout's record run gave SIGNOFF PASS with the lock passing (signoff-lp-3, 29 passed).
- The crossing runs are recorded in [runs/crossings_1.rst](runs/crossings_1.rst), and the runs above in [runs/signoff_1_6.rst](runs/signoff_1_6.rst).

What changed since release 1.5:

- **The crossing gaps.** An interrupt toggle changes only once the rx domain's alive flag has held its value for four rx_clk cycles, so the toggles clear four cycles after an rx reset begins and the first event after it is sent four cycles after it ends; until release 1.5 they cleared one cycle after. A commit copy is confirmed five cycles after it is taken, on a request sample taken three cycles after the copy, where it was one. Each order now holds with at least two periods beyond the crossings' one-period bound (specification, Clocks, resets and modes). `ID` still reads version 3 (Status).
- **Checks.** `tb/crossing_order_tb.sv` asserts both gaps through both resets, fails on release 1.4's RTL and passes on release 1.6's (`make DESIGN=tone_extractor_compact check-crossing-order`, also in CI). `check-crossings` measures each order's margin on every routed layout with the gaps of its RTL.
- **The reset synchronisers' scan bypass** is a kit AO22 cell, since synthesis of release 1.6 covered the bypass multiplexer with a redundant term that took the raw rx reset pin into the reset tree, and sign-off's crossing check failed on it (run signoff-compact-16a).
- **The compact outline's ECO.** Release 1.6's route leaves no router violation, so release 1.5's three ECO points are kept in `eco/release_1_5_compact_drc_points.tcl`, which no build reads; they run in the layout of `0e24e3e`. Sign-off without them found one port path 0.3 fs short of hold at FF (signoff-compact-16c), so the ECO stage now repairs hold to a layout's margin on the routed wires and routes only the changed nets: 1,029 hold buffers at 5 ps in the compact outline.
- **Sources of record.** `rtl/` holds release 1.6. Release 1.4's sources come from it by `eco/release_1_4.patch`, checked against `eco/release_1_4_rtl.sha256`, and A1 is built, checked and signed off from them; A0's and the earlier copies follow as before.

## Release 1.5

Release 1.5 was **not closed**: its layouts are those of commit `0e24e3e`, and one clean `make signoff` of a commit that holds them, which the release needed, was not run. Release 1.6 replaces its compact layout, which rebuilds from `365d2bf` to the digest in `eco/release_1_5_compact_final_def.sha256`.

- `tone_extractor_compact` is **signed off** on its own runs of `0e24e3e`: `signoff run --record` gave SIGNOFF PASS with the lock passing (run signoff-compact-2, 29 passed), the project's own checks all passed on it (checks-compact-2), and `signoff run --release` passed on it with the lock and the record (run release-compact-1, 30 passed, 1,451 s). Its final netlist is proved equal to `rtl/` by the equivalence proof (run equiv-compact-2) and by sign-off's equiv and rtl checks.
- The clean run rel15-1 of `c87bdc2` made the source copies once, built all eight layouts in three chains side by side to their recorded digests in 29 minutes, and passed the routing trial's frozen check. Its first record run, the compact outline's, failed on one DRC marker of rule V0.M1.AUX.3, and the run was stopped there. The marker went into the compact outline's ECO points (`0e24e3e`), which changed only that layout. The six released layouts keep their digests, and their sign-off stands from rel14-1.
- The floorplan, its trials and the layouts of the compact outline are recorded in [runs/compact_1.rst](runs/compact_1.rst), and the clean run in [runs/release_1_5.rst](runs/release_1_5.rst); the compact outline's figures below come from them.

Release 1.5's compact outline (`0e24e3e`) against the low-power layout, whose limits it keeps but for the die:

| figure | `tone_extractor_lp` | `tone_extractor_compact` | change |
|---|---|---|---|
| die | 78,848.6 um2 | 59,575.0 um2 | -24.4% |
| utilization | 43.2% | 57.3% | +14.1 points |
| total wire length | 907,349 um | 811,981 um | -10.5% |
| gcell edges over the adjusted tracks, route stage | 418 / 390 / 336 | 122 / 109 / 109 | |
| static IR drop at SS | 1.43% | 1.55% | +0.12 points |
| power at the workload, SS | 68.5 mW | 67.5 mW | -1.5% |
| setup at SS, hold at FF | +133.3 ps, +6.0 ps | +134.2 ps, +7.5 ps | |

What changed since release 1.4:

- **The compact outline.** Release 1.4's RTL (`ID` version 3) at 1.12 GHz in a 244.08 um square die, 59,575 um2 against 78,849 um2, at 57.3% utilization. The two macro rows keep their order and orientations. Every band, channel and the spine is sized from the nets that cross it and the cells that sit in it, counted on the low-power layout (specification, Compact outline): the south band, which no write bus crosses in the released layouts, shrinks from 35.5 to 6.48 um, the north band from 26.4 to 16.2 um, the channels from 20 to 14.04 um, and the spine grows from 46.6 to 49.08 um.
- **Trials before routing.** Ten trial placements without spares were routed globally, timed and given a drop estimate before any detailed route. The global route never exceeded a gcell edge's tracks, but every trial left 128 to 403 edges one or two tracks over the 75% that the route stage plans (128 for the kept floorplan; 3,551 and more where the west band's units were held there), and detailed routing was started with that excess (Status). `make DESIGN=tone_extractor_compact trial` and `congestion-map` redo them, and `doc/congestion_compact_trial.png` is the kept trial's map.
- **Pins and bumps.** Every pin keeps its edge and its order from the full outline, spread over the middle 85% of each compact edge; sign-off's frozen check and the pin check hold the order. The assumed bump grid has its own phase on the compact die, with 5 x 5 sites for each rail (integration notes).
- **Spares.** 33 clusters of A0's 18 cells (594 cells), from the compact trial placement's registers. A0's plan of 28 clusters by weighted means left a capture register 45.2 um from every cluster in the first layout, so the plan now adds clusters until every control register lies within 25 um of one on the trial.
- **Per-layout checks and the clean run.** The planned utilization and its tolerance are settings of each layout. The source copies of earlier releases are made once, and `make signoff` builds the layout chains side by side, then runs every sign-off, check and release run one at a time and logs each step's length.
- **The run table** no longer names the equivalence tool outside `tools/`.

## Release 1.4

Release 1.4 is the build of commit `f7a2a6e`; the later commits change only documents and run records.
All six layouts are **signed off**: `tone_extractor_eco`, `tone_extractor_short`, `tone_extractor_fast`, `tone_extractor_lp`, `tone_extractor_a0` and `tone_extractor_a1`.

- One clean, uninterrupted `make signoff` of `f7a2a6e` on a fresh clone, with the locked files beside it before it started (run rel14-1, 13,020 s, 217 minutes, exit status 0), rebuilt release 1.0's full outline as the ECO's start, applied the ECO, laid out the short outline, the speed grade, the low-power layout and A0, applied A1's metal-only patch to A0, built the views of all six, checked the seven final DEF digests, ran the routing trial with its frozen check, and ran sign-off with `--record` on all six: SIGNOFF PASS on each, with the lock check passing in each. The project's own checks then passed on all six.
- `signoff run --release` passed on A0 and A1 on the layouts of that run (release-a0-1, 2,988 s, and release-a1-1, 2,826 s, each 30 passed with the lock and the record).
- The runs are recorded in [runs/release_1_4.rst](runs/release_1_4.rst), and the spares, the trial and the patch in [runs/metal_1.rst](runs/metal_1.rst); the figures below come from them.

What changed since release 1.3:

- **The SIG-B fix.** Table 27-26 of IEEE Std 802.11ax-2021 gives code 114 as a 484-tone RU and 115 as a 996-tone RU whose users are in the other content channel, so a single-user 484-tone RU arrives as 114 beside 200 to 207. Releases 1.0 to 1.3 rejected it with `IRQ_STATUS.ALLOC`. Release 1.4 accepts a 484 or 996-tone RU whose subchannels differ on users, with users when any of them has them, and `ID` reads version 3. The reference model decodes both ways and draws each subchannel on its own, and 17 directed cases in the bench's `sigb` run fail on release 1.3's RTL and pass on release 1.4's.
- **The base A0.** Release 1.3's function in the low-power layout's floorplan and flow, with the `ID` version on one kept tie cell per bit and 504 spare cells in 28 clusters (1.0% of the synthesised instances), placed and fixed before global placement where the control registers are: every control register lies within 33.9 um of a cluster. A0 meets every target of the low-power layout.
- **The metal-only method.** Only the nets whose pins change are routed again, with every other wire held as fixed special wiring, and no cell moves. The trial on A0, three spare inputs moved between ties, rerouted exactly its 6 changed nets; release 1.1's ECO had rerouted 4,891 nets for 317.
- **A1.** The patch was found at internal points by simulation: six users-mismatch signals of A0's decode take constants, one input takes an existing net, and three small cones on 9 spare cells mend the presence of the 484 and 996-tone RUs; the `ID` bit moves to a spare tie. It was proved equal to release 1.4's RTL before routing, routes 33 nets and changes 13 masks, M1 to M7 and V1 to V6. At sign-off A1's worst setup at SS is +140.9 ps against A0's +145.9 ps, and hold at FF +7.4 ps in both, so every patched path meets both.
- **Sources of record.** `rtl/` holds release 1.4. A0's sources come from it by `eco/release_a0.patch`, release 1.3's from A0's by `eco/release_1_3.patch`, and releases 1.1 and 1.0 as before, each applied to a copy that its layout builds, checks and signs off from.

Release 1.4 remains the build of commit `f7a2a6e` (run rel14-1, [runs/release_1_4.rst](runs/release_1_4.rst)), release 1.3 that of `248d034` (run rel13-2, [runs/release_1_3.rst](runs/release_1_3.rst)), release 1.2 that of `66ba32b` (run rel12-2, [runs/release_1_2.rst](runs/release_1_2.rst)), release 1.1 that of `f219b80` (run rel11-3, [runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 that of `df306f7` (layouts of `a5dbea1`, [runs/release_1.rst](runs/release_1.rst)). `make release-1.0`, `make eco-final`, `make short-final`, `make DESIGN=tone_extractor_fast final`, `make DESIGN=tone_extractor_a0 final` and `make DESIGN=tone_extractor_a1 final` rebuild their layouts from this commit with the recorded digests. `make DESIGN=tone_extractor_lp final` rebuilds release 1.3's layout with the apb_pclk driver sized by the ECO stage, to the digest in `eco/release_1_3_lp_final_def.sha256`; release 1.3's layout without it rebuilds from `248d034`.

## Targets and results

Release 1.6, from the clean run rel16-1 of `d499ca3` (sign-off runs with `--record` and the project's checks), crossing margins included. `tone_extractor` is the full outline's ECO (`tone_extractor_eco` in the build and in sign-off), whose crossing margins are release 1.1's full outline's. The low-power layout is release 1.3's with its apb_pclk driver sized by the ECO stage. A0 and A1 are judged against the low-power layout's targets, and the compact outline against the same targets with its own die.

| target | required | `tone_extractor` | `tone_extractor_short` | `tone_extractor_fast` | `tone_extractor_lp` | `tone_extractor_a0` | `tone_extractor_a1` | `tone_extractor_compact` | source |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict, both modes, every corner | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS (rel16-1, with `--release`) | `signoff run` with `--record`, and `--release` for A0, A1 and the compact outline |
| clock rx_clk | 0.8928 ns; speed grade 0.78125 ns | met | met | met | met | met | met | met | sign-off slack |
| setup slack, func, SS / TT / FF | >= 0 | +149.1 / +226.8 / +262.8 ps | +166.7 / +233.5 / +267.5 ps | +61.5 / +128.1 / +160.7 ps | +135.0 / +214.6 / +251.5 ps | +145.9 / +239.1 / +270.9 ps | +140.9 / +238.7 / +271.7 ps | +104.1 / +227.7 / +262.1 ps | sign-off slack |
| hold slack, func, SS / TT / FF | >= 0 | +10.1 / +15.1 / +5.8 ps | +23.9 / +13.5 / +6.8 ps | +21.9 / +15.0 / +7.7 ps | +15.8 / +11.0 / +5.3 ps | +10.1 / +13.8 / +7.4 ps | +9.9 / +13.4 / +7.4 ps | +15.2 / +17.3 / +10.1 ps | sign-off slack |
| setup and hold, shift mode (worst corner) | >= 0 | +676.5 / +5.8 ps | +666.5 / +6.8 ps | +555.4 / +7.7 ps | +672.3 / +5.3 ps | +661.3 / +7.4 ps | +661.3 / +7.4 ps | +640.8 / +10.1 ps | sign-off slack |
| latency, last beat to first tone on every lane | <= 11 cycles | 10 (RTL), 10 (final netlist) | 10 (final netlist) | 10 (final netlist) | 10 (RTL), 10 (final netlist) | 10 (RTL), 10 (final netlist) | 10 (RTL), 10 (final netlist) | 10 (RTL), 10 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| symbol period | <= 512 cycles | 512 (RTL), 512 (final netlist) | 512 (final netlist) | 512 (final netlist) | 512 (RTL), 512 (final netlist) | 512 (RTL), 512 (final netlist) | 512 (RTL), 512 (final netlist) | 512 (RTL), 512 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| power at the workload (seed-1 `workload` run), SS | (reported); low-power layouts <= 90.0 mW | 100.0 mW, estimate | 100.3 mW, estimate | 109.1 mW, estimate | 68.5 mW, estimate | 67.9 mW, estimate | 67.9 mW, estimate | 68.0 mW, estimate | sign-off power and goals |
| standard-cell power (power less macro power) | low-power layouts <= 85% of the full outline's | 34.1 mW | - | - | 22.6 mW (66.4%) | 22.3 mW (65.4%) | 22.3 mW (65.4%) | 22.4 mW (65.7%) | scripts/power_classes.py (check-power) |
| clock-gate enabled shares | within the specification's bounds | - | - | - | within bounds on RTL and final netlist; every SRAM clock through its own gate | the same | the same | the same | scripts/gate_share.py (check-gates) |
| static IR drop at SS | <= 3% | 2.22% (14.0 mV), estimate | 2.62% (16.5 mV), estimate | 2.62% (16.5 mV), estimate | 1.44% (9.0 mV), estimate | 1.39% (8.7 mV), estimate | 1.39% (8.7 mV), estimate | 1.48% (9.4 mV), estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.93% (571 of 61560) | 2.91% (1754 of 60239) | 0.48% (292 of 61148) | 0.66% (420 of 63488) | 0.94% (590 of 62901) | 0.94% (590 of 62901) | 0.74% (477 of 64774) | scripts/slvt_share.py |
| four-state reset simulation | no control output unknown | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | tools/sim_reset.sh |
| bench run `+test=reset_access +seed=11` from a known start (left out of sign-off's twelve) | BENCH PASS | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist at 0.78125 ns | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | tools/sim_bench.sh (check-reset-run) |
| utilization | 42% at the start; short <= 48%; compact as planned, 57 +- 3% | 43.0% | 44.8% | 43.0% | 43.2% | 43.3% | 43.3% | 57.6% (planned 57 +- 3%) | scripts/utilization.py |
| die area | <= 78,849 um2; short <= 75,694.7 um2; compact <= 60,000 um2 | 78,848.6 um2 (280.8 x 280.8 um) | 75,664.4 um2 (280.8 x 269.46 um) | 78,848.6 um2 (280.8 x 280.8 um) | 78,848.6 um2 (280.8 x 280.8 um) | 78,848.6 um2 (280.8 x 280.8 um) | 78,848.6 um2 (280.8 x 280.8 um) | 59,575.0 um2 (244.08 x 244.08 um), at most 60,000 | sign-off goals |
| clock pin slew at TT | <= 60 ps | 32.0 ps | 31.3 ps | 34.4 ps | 34.8 ps | 32.1 ps | 32.1 ps | 34.6 ps | sign-off clocks |
| clock-tree pin slew, rx_clk, SS / TT / FF | <= 60 ps | 48.7 / 38.2 / 33.4 ps | 58.9 / 39.5 / 31.1 ps | 57.5 / 39.2 / 35.9 ps | 58.2 / 39.1 / 35.5 ps | 58.8 / 42.1 / 38.0 ps | 58.8 / 42.1 / 38.0 ps | 58.4 / 43.7 / 39.8 ps | scripts/clock_tree.py |
| clock-tree pin slew on sign-off's extraction at SS, rx_clk / apb_pclk | <= 60 ps, the SDC's clock-path limit | 49.7 / 35.6 ps | 58.9 / 39.7 ps | 59.3 / 34.5 ps | 58.1 / 59.2 ps | 58.7 / 40.2 ps | 58.7 / 40.2 ps | 58.3 / 45.7 ps | scripts/clock_tree.py on the views' extraction (check-clocks) |
| port register skew from the mean arrival | <= 44.6 ps; speed grade <= 39.1 ps | 9.0 ps | 9.8 ps | 11.6 ps | 8.3 ps | 13.0 ps | 12.9 ps | 19.1 ps | sign-off clocks |
| DRC, LVS | clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | sign-off drc, lvs |
| crossing order margin at SS, rx reset entry / exit / commit | held by the RTL's gaps, margin >= 0 at every corner | 793.4 / 1,693.8 / 762.0 ps, **miss**: gaps of 1, 2 and 1 cycles | 804.7 / 1,703.9 / 747.6 ps, **miss** | 692.2 / 1,480.6 / 658.2 ps, **miss** | 789.0 / 1,688.7 / 752.4 ps, **miss** | 788.5 / 1,687.7 / 752.8 ps, **miss** | 788.5 / 1,687.7 / 752.8 ps, **miss** | 3,468.6 / 3,475.5 / 2,562.2 ps, gaps of 4, 4 and 3 cycles | scripts/crossing_margin.py (check-crossings); tb/crossing_order_tb.sv (check-crossing-order) |
| total wire length | (reported) | 884,837 um | 882,262 um | 884,694 um | 907,538 um | 854,739 um | 855,144 um | 817,104 um | sign-off routing |
| gcell edges over the adjusted tracks, route stage's three global routes | (reported); none over its tracks | - (ECO on release 1.0) | 270 / 258 / 236 | 348 / 340 / 286 | 418 / 390 / 336 | 48 / 48 / 93 | - (metal-only route) | 157 / 126 / 162 | route stage logs |
| line and branch coverage | >= 90% | 99.0% / 97.8% | (same RTL and bench) | (same RTL and bench) | 99.0% / 97.5% | 99.0% / 97.5% | 99.0% / 97.5% | 99.0% / 97.5% | sign-off coverage |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95.0% | (same RTL and bench) | (same RTL and bench) | 93.3% / 85.0% | 93.3% / 85.0% | 93.3% / 85.0% | 93.3% / 85.0% | sign-off mutants |
| pins | 0 moved | 0 of 1746 moved against release 1.0 | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline; kept from A0 | order of all 1746 pins kept against the full outline, 0 outside the middle 85% | scripts/compare_pins.py; sign-off frozen |
| short outline's wire against the full outline's, scan inputs / total | <= +10% / +5% | - | -11.8% / -0.3% | - | - | - | - | - | scripts/wire_bound.py |
| ECO: cells added / removed / moved | goals of the ECO | 168 / 46 / 0 (at most 200 / 50 / 0) | - | - | - | - | 0 / 0 / 0 (at most 0 / 0 / 0) | - | sign-off frozen and goals |
| nets routed again | A1: the trial's one for each changed net | 4,891 for a 317-net patch | - | - | - | trial: 6 for 6 changed | 33 for 33 changed (at most 33) | - | sign-off frozen and goals |
| base layers against A0 | A1: unchanged | - | - | - | - | - | 0 changes; 13 masks differ, all metal and via (M1 to M7, V1 to V6) | - | sign-off frozen; scripts/mask_list.py (check-masks) |
| spare cells | about 1% of the instances, near the control logic | - | - | - | - | 504 in 28 clusters (1.03% of 48,846); every control register within 33.9 um of a cluster (at most 40) | 9 used by the patch, 495 free | 612 in 34 clusters, one added by the ECO stage; every control register within 34.0 um of a cluster (at most 40), run compact-16g | scripts/spare_report.py (check-spares) |
| scan flush through every chain | 16 chains | 16 chains, 13485 flops | 16 chains, 13485 flops | 16 chains, 13485 flops | 16 chains, 13491 flops | 16 chains, 13491 flops | 16 chains, 13491 flops | 16 chains, 13495 flops | scripts/scan_flush.py |
| final DEF digest | recorded SHA-256 | equal | equal | equal | equal; recorded from run lp-3 | equal | equal | equal; recorded from run compact-16g | make digests |

Figures marked as estimates rest on the kit's typical-only SRAM views and the specification's macro power.

## Status

Closed:

- Release 1.6's compact outline meets every target of the low-power layout in its 59,575 um2 die with release 1.6's RTL: SIGNOFF PASS with `--record` and `--release`, and every one of the project's checks, the spare report, the crossing-order testbench and the crossing margins among them (rel16-1).
- All eight layouts rebuild to their recorded digests from a clean clone, and all seven outlines give SIGNOFF PASS with `--record` and pass the project's checks, in one clean `make signoff` (rel16-1, exit status 0).
- The low-power layout's apb_pclk tree keeps the 60 ps clock-path limit at SS on sign-off's extraction (59.2 ps, clocks-lp-3s), which closes `tone_extractor_lp:electrical:slew/func/SS` and `tone_extractor_lp:electrical:slew/shift/SS`.
- Both crossing orders are set by the RTL: the toggles wait four rx_clk cycles of a steady alive flag and the commit confirm reads a sample three cycles after the copy, so each order holds with two or three periods to spare whatever a layout's slack (3.47 ns at an rx reset and 2.56 ns at a commit, at SS, in the compact outline).
- CI takes the compact outline through placement, its proof and its early checks, and runs the crossing-order testbench on `rtl/`: 25 of 25 steps passed on a clean clone of `95f8857` with only PATH and an empty HOME, in 1,823 s (run ci-16b); later commits change only documents.

Open:

- **Miss: the crossings of the seven earlier layouts.** `tone_extractor` (release 1.0), `tone_extractor_eco` and `tone_extractor_short` (1.1), `tone_extractor_fast` (1.2), `tone_extractor_lp` (1.3), `tone_extractor_a0` and `tone_extractor_a1` (1.4) keep their RTL, in which the toggles clear one rx_clk cycle after the alive flag falls and the commit confirm reads a sample one cycle after the copy. Their orders hold by the margin that each placement left, 692 ps at an rx reset and 658 ps at a commit in the speed grade and at least 788 ps and 747 ps in the others (runs margins-16 and rel16-1, SS), not by a constraint. A metal-only fix of A1 would need new flip-flops, which the patch search of A1 does not place.
- **`ID` does not tell release 1.6 from release 1.4.** Both read version 3, because the bench expects 0x5458_0303 and is held unchanged for this release. Software must take the layout's name from the hand-off.
- **The clean run's record runs compared no lock.** The locked files were placed beside the clone of rel16-1 only after its record runs had started, so those runs show the lock as not applicable; its release run compared it. The locked files equal the committed ones, and the record runs signoff-compact-16g and signoff-lp-3 of the same two changed DEFs compared the lock and passed. Release 1.5's clean run was not made.
- **The hold repair of the compact outline's ECO** added 1,029 hold buffers, mostly on the fft_data input paths, because sign-off takes port budgets from another reference register than the flow's constraints, 3.7 ps apart at the path that missed. The two references are not reconciled.
- **Global-route excess before detailed routing.** No trial of the compact floorplan came to zero gcell edges over the 75% of tracks that the route stage plans, and release 1.6's route stage reads 157, 126 and 162 such edges in its three global routes (none over its tracks). Detailed routing was started with that excess, which departs from the rule to route only once the global route has no overflow, if overflow is read against the adjusted tracks. The router left no violation.
- **The drop estimate on the compact trial** read 2.82% (VDD) and 3.07% (VSS), above the 2.5% at which the plan widens the M5 and M6 straps; we kept the straps, since M6 is the layer that the spine is short of, and sign-off's ir check reads 1.48%.
- Mutant survivors. On release 1.6's RTL, 7 and 28 of the draw over all modules and 92, 97 and 99 of the control draw survive (signoff-compact-16d). 7, 28 and 92 are release 1.4's survivors, and 97 and 99 sit in the same table writes of `rtl/alloc_tables.sv` as its 98 and 100, whose reasons in [runs/mutants_lp_2.rst](runs/mutants_lp_2.rst) rest on an argument and a probe, not on a formal proof; no probe was made of 97 and 99. On release 1.1's RTL, 8 (the same line as 7) and control 108 survive, as at its release.
- The patch search of A1 works on random patterns, so the proofs, not the search, establish A1's function. A spare flip-flop's tied clock would join the nearest leaf net in a patch that needs one, which no run has tried.
- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's macro power, so they are estimates. The kit has no SRAM layout, so DRC and LVS take the macros as black boxes.
- Sign-off's DRC runs the deck on a sample of windows, not on the whole die.
- Clock-tree pins at SS come close to the 60 ps limit: on sign-off's extraction, apb_pclk's `clkbuf_leaf_11_apb_pclk/A` in the low-power layout at 59.2 ps, and rx_clk in the speed grade at 59.3 ps, the short outline at 58.9 ps, A0 and A1 at 58.7 ps and the compact outline at 58.3 ps (rel16-1).
- Hold slack at FF stays thin in the earlier layouts (+5.3 to +7.7 ps, the 8 ps uncertainty included).
- Power was judged on the routed layout, not at global route (design review row 26).
- CI took 30 minutes alone (ci-16b), 43 in ci-15b and 56 beside a release run (ci-16), over the 20 that we aim at, since it builds A0 to its routed layout for A1's patch and places the compact outline.
- The GDS file is not byte-for-byte repeatable: two builds of the compact outline with equal final DEFs wrote different `final.gds` files, so the recorded digests are of the DEF, and views must be written again after any rebuild (checks-compact-s40).
- The SPEF views carry one RC model under each corner's name, because the kit's extraction rules hold one.
- The reference model does not model the interrupt crossing; the bench checks it against the interface description, and the crossing-order testbench checks its gaps.
- The speed grade, the low-power layout, A0 and the compact outline stitch their own scan chains, so their test patterns differ from the two outlines', which share theirs; A1 keeps A0's.
- The views carry the build name (`tone_extractor_eco`, `_fast`, `_lp`, `_a0`, `_a1`, `_compact`) in their file names; the cell in all is `tone_extractor`.

## Building and testing

The test command is `make ci`. It runs the reference model's checks, makes the earlier releases' sources with the reverse patches, runs the sign-off command's lock, design, bench, coverage and mutant checks on release 1.6's RTL (the compact outline's configuration) and the crossing-order testbench on it, release 1.0's full outline through global placement with the constraint, macro, supply and floorplan checks and the equivalence proof of its placed netlist, the ECO on release 1.0's layout with the proof of the patched netlist against release 1.1's RTL, the short outline, the speed grade, the low-power layout and A0 through global placement with the proofs of the last three, and the sign-off command's early checks on the five placed DEFs. It then takes A0 to its routed layout, derives A1's patch, proves it against release 1.4's RTL and routes it, and takes the compact outline through global placement with its floorplan checks, the proof of its placed netlist and its early checks. It ends with a line `N passed, N failed`. At release 1.6 its 25 steps passed on a clean clone of `5b82a76` with only PATH and an empty HOME in 3,381 s (56 minutes) beside the compact outline's release run (run ci-16); at release 1.5, with nothing beside it, 24 steps took 2,567 s (run ci-15b). The function step's verdict is SIGNOFF PARTIAL, since it runs only part of sign-off, which the step accepts.

| command | result |
|---|---|
| `make ci` | the landing checks |
| `make model` | the reference model's bounds over every accepted allocation |
| `make release-1.1-src` | the sources of release 1.4, A0, release 1.3 and release 1.1 in `build/release_*/src`, from `rtl/` by the reverse patches `eco/release_1_4.patch`, `eco/release_a0.patch`, `eco/release_1_3.patch` and `eco/release_1_1.patch` (`release-1.0-src` adds release 1.0's and `release-src` makes all five). A copy is made again only when the content of `rtl/`, `tb/`, `design.json` or one of its patches or RTL digests changes. |
| `make release-1.0` | release 1.0's full outline to GDS, checked against release 1.0's final DEF digest |
| `make eco-final` | release 1.1's full outline: the ECO on release 1.0's layout (`build/tone_extractor_eco/`) |
| `make short-final` | release 1.1's short outline to GDS (`build/tone_extractor_short/`) |
| `make DESIGN=tone_extractor_fast final` | release 1.2's speed grade to GDS (`build/tone_extractor_fast/`) |
| `make DESIGN=tone_extractor_lp final` | release 1.3's low-power layout, with its apb_pclk driver sized by the ECO stage, to GDS (`build/tone_extractor_lp/`) |
| `make DESIGN=tone_extractor_a0 final` | release 1.4's base A0 to GDS (`build/tone_extractor_a0/`) |
| `make DESIGN=tone_extractor_a1 final` | A1: the patch (`patch`), its proofs before routing (`build/tone_extractor_a1/patched.proof`), the connections on A0's routed database, the route of the changed nets and the GDS |
| `make DESIGN=tone_extractor_a0_trial final` | the routing trial on A0 |
| `make DESIGN=tone_extractor_compact final` | release 1.6's compact outline to GDS (`build/tone_extractor_compact/`) |
| `make DESIGN=<layout> trial` | global route, setup at SS and a static drop estimate on the placed layout, before the clock tree (`build/<layout>/trial.log`, `reports/trial_*`) |
| `make DESIGN=<layout> congestion-map` | the trial's route guides binned against the adjusted tracks, as `build/<layout>/congestion.png` and the worst bins |
| `make DESIGN=<layout> views` | the hand-off views in `build/<layout>/views/` (`short-views` for the short outline) |
| `make DESIGN=<layout> checks` | the project's own checks: scan flush, four-state reset simulation, the bench's reset run from a known start, utilization, SLVT share, clock trees, pin comparison, bench figures, views, the wire bound of the short outline, the clock-gate shares and standard-cell power of the low-power layout, A0, A1 and the compact outline, their spare report but for the low-power layout's, A1's mask list, the crossing margins of every layout (`check-crossings`) and the compact outline's crossing-order testbench (`check-crossing-order`) |
| `make digests` | the eight final DEFs (releases 1.0 to 1.4 and 1.6) against their recorded SHA-256 digests |
| `make layouts` | the layouts of `LAYOUT_CHAINS` in the Makefile to GDS, with views but for release 1.0's full outline and the routing trial, up to `CHAIN_JOBS` (3) chains side by side and each chain in order. Each layout's output goes to `build/logs/<layout>.log`. |
| `make signoff` | from a clean checkout: the source copies, `make layouts`, the digests, the routing trial's frozen check, sign-off with `--record` on each layout of `OUTLINES` one at a time, the own checks on each, then `--release` on `RELEASE_OUTLINE`. The start, end and length of each step go to `build/logs/steps.log`. |

The project needs the installed sign-off command `signoff`; only its `SIGNOFF PASS` counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools described in [tools/README.rst](tools/README.rst), which holds everything that names them; applying the reverse patches needs GNU patch.
`build/` is written by make and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): data flow, pipeline and latency, units, memories, allocation decoder, clocks, resets, floorplan, power grid, clock tree, RTL freeze, the functional ECO, the short outline, the speed grade, power recovery, the clock-gate bounds, the metal-only fix and the compact outline.
- [doc/interface.rst](doc/interface.rst): ports, registers, interrupt events, the outputs in an rx reset and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what releases 1.1 to 1.6 change for the chip, the mask change list of release 1.4, outlines, pins, supplies, clocks, resets, modes, port budgets and hand-off views.
- [runs/](runs/): the table of layout and sign-off runs and a record of each run that decided something.
