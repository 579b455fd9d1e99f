# Sado-RUX tone extractor

Sado-RUX is the 802.11ax uplink OFDMA tone extractor of an 8x8 access point.
It takes the FFT output of an 80 MHz, eight-chain receiver, two tones of all chains per cycle, decodes the RU allocation (from the HE-SIG-B common field or from a trigger frame's user list written over APB), drops null tones, sends pilots to their own stream and hands each user's data tones, scaled by the user's gain, to one of three equalizer lanes.
It is one flat block in ASAP7 with ten SRAM macros (two symbol buffers of four 256x256 banks and two 256x32 tone maps) and about 49,000 synthesized instances.
It is delivered in three layouts: `tone_extractor`, 280.80 x 280.80 um at 1.12 GHz; `tone_extractor_short`, 280.80 x 269.46 um at 1.12 GHz, which gives up the south of the die to the channel estimator; and, from release 1.2, `tone_extractor_fast`, the full outline's die and pins at 1.28 GHz.

<img src="doc/layout_eco.png" width="240" alt="Routed layout of release 1.1's full outline: eight symbol-buffer banks in two rows around the spine, tone maps in the west band"> <img src="doc/layout_short.png" width="240" alt="Routed layout of release 1.1's short outline: the same macro rows, the die 11.34 um shorter"> <img src="doc/layout_fast.png" width="240" alt="Routed layout of release 1.2's speed grade: the full outline's floorplan laid out again at 1.28 GHz">

The routed layouts: release 1.1's full outline (left, release 1.0's layout with the ECO's 168 cells added and none moved), release 1.1's short outline (middle) and release 1.2's speed grade (right), drawn from final DEFs whose digests the clean run rel12-2 reproduced, by `make doc/layout_eco.png doc/layout_short.png doc/layout_fast.png`. `doc/layout.png` is release 1.0's full outline (`make doc/layout.png`).

## Release 1.2

Release 1.2 is the build of commit `66ba32b`; the later commits change only documents and run records.
All three layouts are **signed off**.

- One clean, uninterrupted `make signoff` of `66ba32b` on a fresh clone (run rel12-2, 70 minutes, exit status 0) rebuilt release 1.0's full outline as the ECO's start, applied the ECO, laid out the short outline and the speed grade, built the views of all three, checked the four final DEF digests, and ended in SIGNOFF PASS with `--record` on all three (signoff-eco-4, signoff-short-8, signoff-fast-1). The project's own checks then passed on all three.
- `signoff run --release` passed on all three configurations on the layouts of that run, against the committed record (runs release-eco-4, release-short-4 and release-fast-1).
- The runs are recorded in [runs/release_1_2.rst](runs/release_1_2.rst); the figures below come from them.

What changed since release 1.1:

- **A 1.28 GHz speed grade of the full outline**, `tone_extractor_fast`: release 1.1's RTL synthesized, placed and routed afresh for `rx_clk` at 0.78125 ns, in the full outline's die, with its pins (0 of 1,746 moved) and floorplan. Release 1.1's layout read at the new period had no path class below zero (worst +37.5 ps at SS, [runs/fast_paths_1.rst](runs/fast_paths_1.rst)), so no macro or pin moved; the SRAM clock aim and SRAM hold margin of the short outline and a slew repair of the routed scan-enable and test nets were all it needed ([runs/fast_1.rst](runs/fast_1.rst)).
- **Sources of record.** `rtl/`, `tb/` and `design.json` hold release 1.1's RTL, bench and list of bench runs. Release 1.0's are made from them by one reverse patch, `eco/release_1_0.patch`, which make applies to a copy in `build/release_1_0/src` ([runs/sources_1.rst](runs/sources_1.rst)).
- **One flow for every layout.** Every layout runs the same stage scripts in `flow/`; a layout's settings (`flow/<layout>.tcl`) source the full outline's and set only what differs, grouped by stage. The rx_clk period is one setting, from which the constraints derive the clock, crossing and reset bounds ([runs/flow_merge_1.rst](runs/flow_merge_1.rst)).
- **Digests.** The final DEFs of release 1.0's full outline, of both release 1.1 outlines and of the speed grade keep the SHA-256 digests recorded in `eco/*.sha256`; `make digests` checks them, and `make signoff` fails on a change. The merge of the stage scripts and the move of the sources changed none of them.
- **The reset run from a known start** (`+test=reset_access +seed=11`), which sign-off's twelve runs leave out, is one of the project's own checks on the RTL and every final netlist.

Release 1.1 remains the build of commit `f219b80` (run rel11-3, [runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 that of `df306f7` (layouts of `a5dbea1`, [runs/release_1.rst](runs/release_1.rst)). `make release-1.0`, `make eco-final` and `make short-final` rebuild their layouts from this commit with the recorded digests.

## Targets and results

Release 1.2, from the runs above. `tone_extractor` is the full outline's ECO (`tone_extractor_eco` in the build and in sign-off); its layout and the short outline's are release 1.1's, byte for byte.

| target | required | `tone_extractor` | `tone_extractor_short` | `tone_extractor_fast` | source |
|---|---|---|---|---|---|
| sign-off verdict, both modes, every corner | SIGNOFF PASS | PASS (signoff-eco-4, release-eco-4) | PASS (signoff-short-8, release-short-4) | PASS (signoff-fast-1, release-fast-1) | `signoff run`, `--record` and `--release` |
| clock rx_clk | 0.8928 ns; speed grade 0.78125 ns | met | met | met | sign-off slack |
| setup slack, func, SS / TT / FF | >= 0 | +149.1 / +226.8 / +262.8 ps | +166.7 / +233.5 / +267.5 ps | +61.5 / +128.1 / +160.7 ps | sign-off slack |
| hold slack, func, SS / TT / FF | >= 0 | +10.1 / +15.1 / +5.8 ps | +23.9 / +13.5 / +6.8 ps | +21.9 / +15.0 / +7.7 ps | sign-off slack |
| setup and hold, shift mode (worst corner) | >= 0 | +676.5 / +5.8 ps | +666.5 / +6.8 ps | +555.4 / +7.7 ps | sign-off slack |
| latency, last beat to first tone on every lane | <= 11 cycles | 10 (RTL), 10 (final netlist) | 10 (final netlist) | 10 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| symbol period | <= 512 cycles | 512 (RTL), 512 (final netlist) | 512 (final netlist) | 512 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| power at the workload, SS | (reported) | 100.0 mW, estimate | 100.3 mW, estimate | 109.1 mW, estimate | sign-off power |
| static IR drop at SS | <= 3% | 2.22% (14.0 mV), estimate | 2.62% (16.5 mV), estimate | 2.62% (16.5 mV), estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.93% (571 of 61560) | 2.91% (1754 of 60239) | 0.48% (292 of 61148) | scripts/slvt_share.py |
| four-state reset simulation | no control output unknown | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist | tools/sim_reset.sh |
| bench run `+test=reset_access +seed=11` from a known start (left out of sign-off's twelve) | BENCH PASS | pass on RTL and final netlist | pass on RTL and final netlist | pass on RTL and final netlist at 0.78125 ns | tools/sim_bench.sh (check-reset-run) |
| utilization | 42% at the start; short <= 48% | 43.0% | 44.8% | 43.0% | scripts/utilization.py |
| die area | <= 78,849 um2; short <= 75,694.7 um2 | 78,848.6 um2 (280.8 x 280.8 um) | 75,664.4 um2 (280.8 x 269.46 um) | 78,848.6 um2 (280.8 x 280.8 um) | sign-off goals |
| clock pin slew at TT | <= 60 ps | 32.0 ps | 31.3 ps | 34.4 ps | sign-off clocks |
| clock-tree pin slew, rx_clk, SS / TT / FF | <= 60 ps | 48.7 / 38.2 / 33.4 ps | 58.9 / 39.5 / 31.1 ps | 57.5 / 39.2 / 35.9 ps | scripts/clock_tree.py |
| port register skew from the mean arrival | <= 44.6 ps; speed grade <= 39.1 ps | 9.0 ps | 10.0 ps | 11.6 ps | sign-off clocks |
| DRC, LVS | clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | sign-off drc, lvs |
| line and branch coverage | >= 90% | 98.8% / 97.5% | (same RTL and bench) | (same RTL and bench) | sign-off coverage |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95.0% | (same RTL and bench) | (same RTL and bench) | sign-off mutants |
| pins | 0 moved | 0 of 1746 moved against release 1.0 | 0 of 1746 moved against the full outline | 0 of 1746 moved against the full outline | scripts/compare_pins.py; sign-off frozen |
| short outline's wire against the full outline's, scan inputs / total | <= +10% / +5% | - | -11.8% / -0.3% | - | scripts/wire_bound.py |
| ECO: cells added / removed / moved | goals of the ECO | 168 / 46 / 0 (at most 200 / 50 / 0) | - | - | sign-off frozen and goals |
| scan flush through every chain | 16 chains | 16 chains, 13485 flops | 16 chains, 13485 flops | 16 chains, 13485 flops | scripts/scan_flush.py |
| final DEF digest | recorded SHA-256 | equal | equal | equal | make digests |

Figures marked as estimates rest on the kit's typical-only SRAM views and the specification's macro power.

## Status

Closed:

- All three layouts of release 1.2 pass sign-off and the project's checks, listed above, in one clean `make signoff`.
- The speed grade meets every target at 0.78125 ns in the full outline's die and pins.
- `rtl/`, `tb/` and `design.json` are release 1.1's, and the lock check passes (design review row 19).
- One stage script serves every layout, and the released layouts kept their digests through the merge (design review row 20).
- The reset run from a known start runs on the RTL and every final netlist (design review row 22).
- The hand-off views of all three layouts are built by make and checked against the layout and the sign-off run.

Open, none blocking sign-off:

- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's macro power, so they are estimates. The kit has no SRAM layout, so DRC and LVS take the macros as black boxes.
- Sign-off's DRC runs the deck on a sample of windows, not on the whole die.
- Clock-tree pins at SS come close to the 60 ps limit in the short outline (58.9 ps) and the speed grade (57.5 ps).
- Hold slack at FF stays thin in every layout (+5.8 ps in the full outline, +6.8 ps in the short one, +7.7 ps in the speed grade, the 8 ps uncertainty included).
- The ECO of release 1.1 routed 4,891 nets again for a 317-net patch; the next ECO routes its patch with the released wires held (design review row 21).
- The SPEF views carry one RC model under each corner's name, because the kit's extraction rules hold one.
- The reference model does not model the interrupt crossing; the bench checks it against the interface description.
- The speed grade stitches its own scan chains, so its test patterns differ from the two outlines', which share theirs.
- The full outline's release 1.1 views carry the build name `tone_extractor_eco` in their file names, and the speed grade's `tone_extractor_fast`; the cell in both is `tone_extractor`.

## Building and testing

The test command is `make ci`. It runs the reference model's checks, makes release 1.1's and release 1.0's sources with the reverse patches, runs the sign-off command's lock, design, bench, coverage and mutant checks on release 1.3's RTL (the low-power configuration), release 1.0's full outline through global placement with the constraint, macro, supply and floorplan checks and the equivalence proof of its placed netlist, the ECO on release 1.0's layout with the proof of the patched netlist against release 1.1's RTL, the short outline, the speed grade and the low-power layout through global placement with the proofs of the last two, and the sign-off command's early checks on the four placed DEFs. It ends with a line `N passed, N failed`. At release 1.2 it took 15 minutes on 15 cores (885 s, 13 of 13 steps, on a clean clone of `6ab0b3a` with an empty HOME), and the low-power layout adds three steps ([runs/sources_2.rst](runs/sources_2.rst)).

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
| `make DESIGN=<layout> views` | the hand-off views in `build/<layout>/views/` (`short-views` for the short outline) |
| `make DESIGN=<layout> checks` | the project's own checks: scan flush, four-state reset simulation, the bench's reset run from a known start, utilization, SLVT share, clock trees, pin comparison, bench figures, views, and the wire bound of the short outline |
| `make digests` | the four final DEFs against their recorded SHA-256 digests |
| `make signoff` | the three layouts (`OUTLINES` in the Makefile) from a clean checkout, the digests, their sign-off runs with `--record`, then the own checks on each |

The project needs the installed sign-off command `signoff`; only its `SIGNOFF PASS` counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools described in [tools/README.rst](tools/README.rst), which holds everything that names them; applying the reverse patch needs GNU patch.
`build/` is written by make and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): data flow, pipeline and latency, units, memories, allocation decoder, clocks, resets, floorplan, power grid, clock tree, RTL freeze, the functional ECO, the short outline and the speed grade.
- [doc/interface.rst](doc/interface.rst): ports, registers, interrupt events and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what releases 1.1 and 1.2 change for the chip, outlines, pins, supplies, clocks, resets, modes, port budgets and hand-off views.
- [runs/](runs/): the table of layout and sign-off runs and a record of each run that decided something.
