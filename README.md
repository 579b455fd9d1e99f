# Sado-RUX tone extractor

Sado-RUX is the 802.11ax uplink OFDMA tone extractor of an 8x8 access point.
It takes the FFT output of an 80 MHz, eight-chain receiver, two tones of all chains per cycle, decodes the RU allocation (from the HE-SIG-B common field or from a trigger frame's user list written over APB), drops null tones, sends pilots to their own stream and hands each user's data tones, scaled by the user's gain, to one of three equalizer lanes.
It is one flat block in ASAP7 with ten SRAM macros (two symbol buffers of four 256x256 banks and two 256x32 tone maps) and about 49,000 synthesized instances.
It is delivered in four layouts: `tone_extractor`, 280.80 x 280.80 um at 1.12 GHz; `tone_extractor_short`, 280.80 x 269.46 um at 1.12 GHz, which gives up the south of the die to the channel estimator; from release 1.2, `tone_extractor_fast`, the full outline's die and pins at 1.28 GHz; and from release 1.3, `tone_extractor_lp`, the full outline's die and pins at 1.12 GHz with clock gates on the SRAMs and on the seldom-written registers, at 68.5 mW against 100.0 mW.

<img src="doc/layout_eco.png" width="200" alt="Routed layout of release 1.1's full outline: eight symbol-buffer banks in two rows around the spine, tone maps in the west band"> <img src="doc/layout_short.png" width="200" alt="Routed layout of release 1.1's short outline: the same macro rows, the die 11.34 um shorter"> <img src="doc/layout_fast.png" width="200" alt="Routed layout of release 1.2's speed grade: the full outline's floorplan laid out again at 1.28 GHz"> <img src="doc/layout_lp.png" width="200" alt="Routed layout of release 1.3's low-power layout: the full outline's floorplan laid out again with its clock gates">

The routed layouts: release 1.1's full outline, release 1.1's short outline, release 1.2's speed grade and release 1.3's low-power layout, left to right, drawn from final DEFs that the clean run rel13-1 rebuilt, by `make doc/layout_eco.png doc/layout_short.png doc/layout_fast.png doc/layout_lp.png`. `doc/layout.png` is release 1.0's full outline (`make doc/layout.png`).

## Release 1.3

Release 1.3 is the build of commit `248d034`; the later commits change only documents and run records.
All four layouts are **signed off**: `tone_extractor_eco`, `tone_extractor_short`, `tone_extractor_fast` and `tone_extractor_lp`.

- One clean, uninterrupted `make signoff` of `248d034` on a fresh clone, with the locked files placed beside it before it started (run rel13-2, 103 minutes, exit status 0), rebuilt release 1.0's full outline as the ECO's start, applied the ECO, laid out the short outline, the speed grade and the low-power layout, built the views of all four, checked the five final DEF digests, and ran sign-off with `--record` on all four: SIGNOFF PASS on each, with the lock check passing in each (signoff-eco-6, signoff-short-10, signoff-fast-3, signoff-lp-2). The project's own checks then passed on all four.
- `signoff run --release` passed on all four configurations on the layouts of that run, against the committed record (release-eco-6, release-short-6, release-fast-3, release-lp-2).
- The runs are recorded in [runs/release_1_3.rst](runs/release_1_3.rst), and the bench's answer to the mutant survivors in [runs/mutants_lp_2.rst](runs/mutants_lp_2.rst); the figures below come from them. The first clean run of release 1.3, rel13-1 of `5b50b43`, had left the low-power layout open on the mutant check alone; the layouts of both runs are byte for byte the same.

What changed since release 1.2:

- **Power recovery of the full outline**, `tone_extractor_lp`. Release 1.1's power at the workload, read by class ([runs/power_1.rst](runs/power_1.rst)), was two thirds SRAM macros, and the rest mostly clock pins of registers that seldom change. Release 1.3's RTL adds 30 clock gates behind the existing wrapper (from 5): one on each SRAM clock, one on each allocation set's tables, one on the commit copy, one on each bank's steering write port, one on the collision queue, one on each bank's output register and one on the pilot output register. Each is open in reset and in scan shift, as before, and the function at the ports, the 10-cycle latency and the 512-cycle symbol are release 1.1's. Power fell from 100.0 to 68.5 mW and the standard cells from 34.1 to 22.6 mW (66.4%) on the same workload; 20.0 mW of the 31.5 mW saved is the SRAM view's clock energy, which rests on the kit's view charging an idle clock edge as much as an access ([runs/lp_1.rst](runs/lp_1.rst)).
- **Bench.** The interface now states what every lane and pilot output does in each cycle of an rx reset and after it, and the bench checks this in every cycle from power-up. The reset runs add ten resets with every ignored input moving. Three directed cases from the reference model reach a collision's queued tone in every bank and high RU table entries on every lane in both sets, and the review run puts a reset into a link write of the allocation tables. All of it fits in the twelve runs, and the workload's stimulus is unchanged cycle for cycle. The bench catches 28 of the 30 mutants drawn on release 1.3's RTL (25 before) and still 29 of 30 on release 1.1's ([runs/mutants_lp_2.rst](runs/mutants_lp_2.rst)).
- **SRAM gates in the clock tree.** The clock-tree stage hangs each SRAM gate's clock input on the nearest register feed, with the gate next to the macro and the leaf buffer behind it, so the gate stays in the macro's clock path.
- **Two own checks** on the low-power layout: the enabled share of every clock gate over the workload on the RTL and the final netlist, held to the specification's bounds, with every SRAM clock traced back to its own gate ([runs/gate_share_1.rst](runs/gate_share_1.rst)); and the standard-cell power held to 85% of release 1.1's.
- **Sources of record.** `rtl/` holds release 1.3's RTL; `tb/` and `design.json` hold the one bench and list of runs of both releases. Release 1.1's RTL is made from `rtl/` by the reverse patch `eco/release_1_1.patch`, and release 1.0's from release 1.1's by `eco/release_1_0.patch`, each applied to a copy ([runs/sources_2.rst](runs/sources_2.rst)). The released layouts keep their final DEF digests.

Release 1.2 remains the build of commit `66ba32b` (run rel12-2, [runs/release_1_2.rst](runs/release_1_2.rst)), release 1.1 that of `f219b80` (run rel11-3, [runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 that of `df306f7` (layouts of `a5dbea1`, [runs/release_1.rst](runs/release_1.rst)). `make release-1.0`, `make eco-final`, `make short-final` and `make DESIGN=tone_extractor_fast final` rebuild their layouts from this commit with the recorded digests.

## Targets and results

Release 1.3, from the runs above. `tone_extractor` is the full outline's ECO (`tone_extractor_eco` in the build and in sign-off); its layout, the short outline's and the speed grade's are the released ones, byte for byte.

| target | required | `tone_extractor` | `tone_extractor_short` | `tone_extractor_fast` | `tone_extractor_lp` | source |
|---|---|---|---|---|---|---|
| sign-off verdict, both modes, every corner | SIGNOFF PASS | PASS | PASS | PASS | PASS | `signoff run` with `--record` and `--release` |
| clock rx_clk | 0.8928 ns; speed grade 0.78125 ns | met | met | met | met | sign-off slack |
| setup slack, func, SS / TT / FF | >= 0 | +149.1 / +226.8 / +262.8 ps | +166.7 / +233.5 / +267.5 ps | +61.5 / +128.1 / +160.7 ps | +133.3 / +214.0 / +252.5 ps | sign-off slack |
| hold slack, func, SS / TT / FF | >= 0 | +10.1 / +15.1 / +5.8 ps | +23.9 / +13.5 / +6.8 ps | +21.9 / +15.0 / +7.7 ps | +17.4 / +11.7 / +6.0 ps | sign-off slack |
| setup and hold, shift mode (worst corner) | >= 0 | +676.5 / +5.8 ps | +666.5 / +6.8 ps | +555.4 / +7.7 ps | +677.6 / +6.0 ps | sign-off slack |
| latency, last beat to first tone on every lane | <= 11 cycles | 10 (RTL), 10 (final netlist) | 10 (final netlist) | 10 (final netlist) | 10 (RTL), 10 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| symbol period | <= 512 cycles | 512 (RTL), 512 (final netlist) | 512 (final netlist) | 512 (final netlist) | 512 (RTL), 512 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| power at the workload (seed-1 `workload` run), SS | (reported); low-power layout <= 90.0 mW | 100.0 mW, estimate | 100.3 mW, estimate | 109.1 mW, estimate | 68.5 mW, estimate | sign-off power and goals |
| standard-cell power (power less macro power) | low-power layout <= 85% of the full outline's | 34.1 mW | - | - | 22.6 mW (66.4%) | scripts/power_classes.py (check-power) |
| clock-gate enabled shares | within the specification's bounds | - | - | - | within bounds on RTL and final netlist; every SRAM clock through its own gate | scripts/gate_share.py (check-gates) |
| static IR drop at SS | <= 3% | 2.22% (14.0 mV), estimate | 2.62% (16.5 mV), estimate | 2.62% (16.5 mV), estimate | 1.43% (9.0 mV), estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.93% (571 of 61560) | 2.91% (1754 of 60239) | 0.48% (292 of 61148) | 0.66% (420 of 63488) | scripts/slvt_share.py |
| four-state reset simulation | no control output unknown | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | tools/sim_reset.sh |
| bench run `+test=reset_access +seed=11` from a known start (left out of sign-off's twelve) | BENCH PASS | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist at 0.78125 ns | pass on RTL and final netlist | tools/sim_bench.sh (check-reset-run) |
| utilization | 42% at the start; short <= 48% | 43.0% | 44.8% | 43.0% | 43.2% | scripts/utilization.py |
| die area | <= 78,849 um2; short <= 75,694.7 um2 | 78,848.6 um2 (280.8 x 280.8 um) | 75,664.4 um2 (280.8 x 269.46 um) | 78,848.6 um2 (280.8 x 280.8 um) | 78,848.6 um2 (280.8 x 280.8 um) | sign-off goals |
| clock pin slew at TT | <= 60 ps | 32.0 ps | 31.3 ps | 34.4 ps | 37.4 ps | sign-off clocks |
| clock-tree pin slew, rx_clk, SS / TT / FF | <= 60 ps | 48.7 / 38.2 / 33.4 ps | 58.9 / 39.5 / 31.1 ps | 57.5 / 39.2 / 35.9 ps | 58.3 / 39.0 / 35.5 ps | scripts/clock_tree.py |
| port register skew from the mean arrival | <= 44.6 ps; speed grade <= 39.1 ps | 9.0 ps | 10.0 ps | 11.6 ps | 16.2 ps | sign-off clocks |
| DRC, LVS | clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | sign-off drc, lvs |
| line and branch coverage | >= 90% | 98.8% / 97.5% | (same RTL and bench) | (same RTL and bench) | 98.8% / 97.3% | sign-off coverage |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95.0% | (same RTL and bench) | (same RTL and bench) | 93.3% / 85.0% | sign-off mutants |
| pins | 0 moved | 0 of 1746 moved against release 1.0 | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline | scripts/compare_pins.py; sign-off frozen |
| short outline's wire against the full outline's, scan inputs / total | <= +10% / +5% | - | -11.8% / -0.3% | - | - | scripts/wire_bound.py |
| ECO: cells added / removed / moved | goals of the ECO | 168 / 46 / 0 (at most 200 / 50 / 0) | - | - | - | sign-off frozen and goals |
| scan flush through every chain | 16 chains | 16 chains, 13485 flops | 16 chains, 13485 flops | 16 chains, 13485 flops | 16 chains, 13491 flops | scripts/scan_flush.py |
| final DEF digest | recorded SHA-256 | equal | equal | equal | equal (recorded from rel13-1) | make digests |

Figures marked as estimates rest on the kit's typical-only SRAM views and the specification's macro power.

## Status

Closed:

- All four layouts pass sign-off, `--release` included, and the project's checks in one clean `make signoff`, the three released ones byte for byte as released and the low-power layout byte for byte as in rel13-1.
- The low-power layout meets 90.0 mW (68.5 mW) and the standard-cell bound (66.4% of release 1.1's), with every other target met, on the same workload as release 1.1.
- The bench checks every lane and pilot output in every cycle of an rx reset, as the interface now states, and catches 28 of the 30 mutants drawn on release 1.3's RTL.
- The clock-tree stage keeps every SRAM gate in its clock path, and the gate check confirms it on the final netlist.
- `rtl/` holds release 1.3, and releases 1.0 and 1.1 are made from it by reverse patches; the lock check passes.

Open:

- Mutant survivors. On release 1.3's RTL, 7 and 28 of the draw over all modules and 92, 98 and 100 of the control draw survive. By the reasons in [runs/mutants_lp_2.rst](runs/mutants_lp_2.rst) none of them shows at the ports, and 92 only changes power, which `make check-gates` catches. Those reasons rest on an argument and a probe of the mutated RTL, not on a formal proof. On release 1.1's RTL, 8 (the same line as 7) and control 108 survive, as at its release.
- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's macro power, so they are estimates. The kit has no SRAM layout, so DRC and LVS take the macros as black boxes.
- Sign-off's DRC runs the deck on a sample of windows, not on the whole die.
- Clock-tree pins at SS come close to the 60 ps limit in the short outline (58.9 ps), the speed grade (57.5 ps) and the low-power layout (58.3 ps).
- Hold slack at FF stays thin in every layout (+5.8 to +7.7 ps, the 8 ps uncertainty included).
- The ECO of release 1.1 routed 4,891 nets again for a 317-net patch; the next ECO routes its patch with the released wires held (design review row 21).
- Power was judged on the routed layout, not at global route (design review row 26).
- The SPEF views carry one RC model under each corner's name, because the kit's extraction rules hold one.
- The reference model does not model the interrupt crossing; the bench checks it against the interface description.
- The speed grade and the low-power layout stitch their own scan chains, so their test patterns differ from the two outlines', which share theirs.
- The full outline's release 1.1 views carry the build name `tone_extractor_eco` in their file names, the speed grade's `tone_extractor_fast` and the low-power layout's `tone_extractor_lp`; the cell in all is `tone_extractor`.

## Building and testing

The test command is `make ci`. It runs the reference model's checks, makes release 1.1's and release 1.0's sources with the reverse patches, runs the sign-off command's lock, design, bench, coverage and mutant checks on release 1.3's RTL (the low-power configuration), release 1.0's full outline through global placement with the constraint, macro, supply and floorplan checks and the equivalence proof of its placed netlist, the ECO on release 1.0's layout with the proof of the patched netlist against release 1.1's RTL, the short outline, the speed grade and the low-power layout through global placement with the proofs of the last two, and the sign-off command's early checks on the four placed DEFs. It ends with a line `N passed, N failed`. At release 1.3 it took 17 minutes on 15 cores (1,035 s, 16 of 16 steps, on a clean clone of `248d034` with only PATH and an empty HOME, beside the first layouts of the clean `make signoff`). The function step's verdict is SIGNOFF PARTIAL, since it runs only part of sign-off, which the step accepts.

| command | result |
|---|---|
| `make ci` | the landing checks |
| `make model` | the reference model's bounds over every accepted allocation |
| `make release-1.1-src` | release 1.1's sources in `build/release_1_1/src`, from `rtl/` by the reverse patch `eco/release_1_1.patch` (`release-1.0-src` makes release 1.0's from them) |
| `make release-1.1-patch` | the reverse patch written again after a change to `rtl/` |
| `make release-1.0` | release 1.0's full outline to GDS, checked against release 1.0's final DEF digest |
| `make eco-final` | release 1.1's full outline: the ECO on release 1.0's layout (`build/tone_extractor_eco/`) |
| `make short-final` | release 1.1's short outline to GDS (`build/tone_extractor_short/`) |
| `make DESIGN=tone_extractor_fast final` | release 1.2's speed grade to GDS (`build/tone_extractor_fast/`) |
| `make DESIGN=tone_extractor_lp final` | release 1.3's low-power layout to GDS (`build/tone_extractor_lp/`) |
| `make DESIGN=<layout> views` | the hand-off views in `build/<layout>/views/` (`short-views` for the short outline) |
| `make DESIGN=<layout> checks` | the project's own checks: scan flush, four-state reset simulation, the bench's reset run from a known start, utilization, SLVT share, clock trees, pin comparison, bench figures, views, the wire bound of the short outline, and the clock-gate shares and standard-cell power of the low-power layout |
| `make digests` | the four released final DEFs against their recorded SHA-256 digests |
| `make signoff` | the four layouts (`OUTLINES` in the Makefile) from a clean checkout, the digests, their sign-off runs with `--record`, then the own checks on each |

The project needs the installed sign-off command `signoff`; only its `SIGNOFF PASS` counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools described in [tools/README.rst](tools/README.rst), which holds everything that names them; applying the reverse patch needs GNU patch.
`build/` is written by make and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): data flow, pipeline and latency, units, memories, allocation decoder, clocks, resets, floorplan, power grid, clock tree, RTL freeze, the functional ECO, the short outline, the speed grade, power recovery and the clock-gate bounds.
- [doc/interface.rst](doc/interface.rst): ports, registers, interrupt events, the outputs in an rx reset and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what releases 1.1, 1.2 and 1.3 change for the chip, outlines, pins, supplies, clocks, resets, modes, port budgets and hand-off views.
- [runs/](runs/): the table of layout and sign-off runs and a record of each run that decided something.
