# Sado-RUX tone extractor

Sado-RUX is the 802.11ax uplink OFDMA tone extractor of an 8x8 access point.
It takes the FFT output of an 80 MHz, eight-chain receiver, two tones of all chains per cycle, decodes the RU allocation (from the HE-SIG-B common field or from a trigger frame's user list written over APB), drops null tones, sends pilots to their own stream and hands each user's data tones, scaled by the user's gain, to one of three equalizer lanes.
It is one flat block in ASAP7 at 1.12 GHz with ten SRAM macros (two symbol buffers of four 256x256 banks and two 256x32 tone maps) and 49,036 synthesized instances in release 1.1.
It is delivered in two outlines: `tone_extractor`, 280.80 x 280.80 um, and `tone_extractor_short`, 280.80 x 269.46 um, which gives up the south of the die to the channel estimator.

<img src="doc/layout_eco.png" width="320" alt="Routed layout of release 1.1's full outline: eight symbol-buffer banks in two rows around the spine, tone maps in the west band"> <img src="doc/layout_short.png" width="320" alt="Routed layout of release 1.1's short outline: the same macro rows, the die 11.34 um shorter">

The routed outlines of release 1.1, full (left, release 1.0's layout with the ECO's 168 cells added and none moved) and short (right), drawn from the final DEFs of run rel11-3 by `make doc/layout_eco.png doc/layout_short.png`. `doc/layout.png` is release 1.0's full outline (`make doc/layout.png`).

## Release 1.1

Release 1.1 is the build of commit `f219b80`; its layouts equal those of `58e9cb8`, which the later commits leave unchanged.
Both outlines are **signed off**.

- One clean, uninterrupted `make signoff` of `f219b80` on a fresh clone (run rel11-3, 46 minutes, exit status 0) rebuilt release 1.0's full outline (its final DEF with release 1.0's digest), applied the ECO, laid out the short outline, built and checked the views of both, and ended in SIGNOFF PASS with `--record` on both outlines (signoff-eco-3, signoff-short-7). The project's own checks, the wire bound among them, then passed on both outlines (checks-12).
- `signoff run --release` passed on both configurations on the layouts of that run (runs release-eco-2 and release-short-3).
- The runs are recorded in [runs/release_1_1.rst](runs/release_1_1.rst); the figures below come from them. An earlier clean run of `58e9cb8` (rel11-2), interrupted and finished by hand, gave the same layouts and figures and is recorded there too.

What changed since release 1.0:

- **Interrupt events cannot cancel.** Each rx-domain interrupt cause (NOMAP, FRAME, ALLOC) now changes its toggle only once the APB side's synchronised copy has come back; events in between wait in a pending flag. In release 1.0 two events of one cause within one apb_pclk sample cancelled and set no `IRQ_STATUS` bit. The ID register's version field is 2. The bench test `irq_events` fails on release 1.0's RTL (416 errors) and passes on release 1.1's RTL and on the final netlists of both outlines ([runs/irq_events_1.rst](runs/irq_events_1.rst), [runs/release_1_1.rst](runs/release_1_1.rst)).
- **The full outline is a functional ECO** on release 1.0's routed database: 9 flip-flops and 151 gates copied from the resynthesized RTL, 46 gates swept, 8 hold buffers; no released cell moved or changed size ([runs/eco_3.rst](runs/eco_3.rst)). Sign-off proves it by equivalence with the resynthesized RTL and by `[frozen]` against release 1.0's final DEF (placement, pins, outline, clock tree).
- **The short outline is placed from the full outline's layout**, so the shared scan chain order stays local: scan-input wire 109.7 mm against 124.4 mm in the full outline (248.8 mm in release 1.0), total wire 882.3 against 884.8 mm ([runs/short_outline_2.rst](runs/short_outline_2.rst)).
- **The SRAM setup and hold checks are derated by 10%** at SS and FF, as their delays are (`constraints/sram_checks.sdc`); both layouts repair the hold this opens with 8 ps of margin in the flow ([runs/hold_ff_2.rst](runs/hold_ff_2.rst)).

`rtl/`, `tb/` and `design.json` hold release 1.1's RTL, bench and list of bench runs. Release 1.0's are made from them by one reverse patch, `eco/release_1_0.patch`, which make applies to a copy in `build/release_1_0/src` ([runs/sources_1.rst](runs/sources_1.rst)). Release 1.0 remains the build of commit `df306f7` (layouts of `a5dbea1`, [runs/release_1.rst](runs/release_1.rst)), and `make release-1.0` rebuilds its full outline from this commit as well. The final DEFs of release 1.0's full outline and of both release 1.1 outlines keep the SHA-256 digests recorded in `eco/*.sha256`, which `make digests` checks.

## Targets and results

Release 1.1, from the runs above. `tone_extractor` is the full outline's ECO (`tone_extractor_eco` in the build and in sign-off).

| target | required | `tone_extractor` | `tone_extractor_short` | source |
|---|---|---|---|---|
| sign-off verdict, both modes, every corner | SIGNOFF PASS | PASS (signoff-eco-3, release-eco-2) | PASS (signoff-short-7, release-short-3) | `signoff run`, `--record` and `--release` |
| clock rx_clk | 0.8928 ns | met | met | sign-off slack |
| setup slack, func, SS / TT / FF | >= 0 | +149.1 / +226.8 / +262.8 ps | +166.7 / +233.5 / +267.5 ps | sign-off slack |
| hold slack, func, SS / TT / FF | >= 0 | +10.1 / +15.1 / +5.8 ps | +23.9 / +13.5 / +6.8 ps | sign-off slack |
| setup and hold, shift mode (worst corner) | >= 0 | +676.5 / +5.8 ps | +666.5 / +6.8 ps | sign-off slack |
| latency, last beat to first tone on every lane | <= 11 cycles | 10 (RTL), 10 (final netlist) | 10 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| symbol period | <= 512 cycles | 512 (RTL), 512 (final netlist) | 512 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| static IR drop at SS | <= 3% | 2.22% (14.0 mV), estimate | 2.62% (16.5 mV), estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.93% (571 of 61560) | 2.91% (1754 of 60239) | scripts/slvt_share.py |
| four-state reset simulation | no control output unknown | pass on RTL and final netlist | pass on RTL and final netlist | tools/sim_reset.sh |
| bench run `+test=reset_access +seed=11` from a known start (left out of sign-off's twelve) | BENCH PASS | pass on RTL and final netlist | pass on RTL and final netlist | tools/sim_bench.sh ([runs/sources_1.rst](runs/sources_1.rst)) |
| utilization | 42% at the start; short <= 48% | 43.0% | 44.8% | scripts/utilization.py |
| die area | <= 78,849 um2; short <= 75,694.7 um2 | 78,848.6 um2 (280.8 x 280.8 um) | 75,664.4 um2 (280.8 x 269.46 um) | sign-off goals |
| clock pin slew at TT | <= 60 ps | 32.0 ps | 31.3 ps | sign-off clocks |
| clock-tree pin slew, rx_clk, SS / TT / FF | <= 60 ps | 48.7 / 38.2 / 33.4 ps | 58.9 / 39.5 / 31.1 ps | scripts/clock_tree.py |
| port register skew from the mean arrival | <= 44.6 ps | 9.0 ps | 10.0 ps | sign-off clocks |
| DRC, LVS | clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | sign-off drc, lvs |
| line and branch coverage | >= 90% | 98.8% / 97.5% | (same RTL and bench) | sign-off coverage |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 95.0% | (same RTL and bench) | sign-off mutants |
| pins against release 1.0 and between outlines | 0 moved | 0 of 1746 moved against release 1.0 | 0 of 1746 moved against the full outline | scripts/compare_pins.py |
| short outline's wire against the full outline's, scan inputs / total | <= +10% / +5% | - | -11.8% / -0.3% | scripts/wire_bound.py |
| ECO: cells added / removed / moved | goals of the ECO | 168 / 46 / 0 (at most 200 / 50 / 0) | - | sign-off frozen and goals |
| scan flush through every chain | 16 chains | 16 chains, 13485 flops | 16 chains, 13485 flops | scripts/scan_flush.py |

Figures marked as estimates rest on the kit's typical-only SRAM views and the specification's macro power.

## Status

Closed:

- Both outlines of release 1.1 pass sign-off and the project's checks, listed above, from a clean checkout.
- No interrupt event is lost to a second one of its cause (bench `irq_events`, design review row 16).
- The short outline's scan and total wire are held to the full outline's (design review row 17).
- The SRAM checks carry the same 10% as the SRAM delays, and the hold it opened is repaired (design review row 18).
- The hand-off views of both outlines are built by make and checked against the layout and the sign-off run.

Open, none blocking sign-off:

- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's macro power, so they are estimates. The kit has no SRAM layout, so DRC and LVS take the macros as black boxes.
- Sign-off's DRC runs the deck on a sample of windows (169 of 841 in the full outline, 157 of 783 in the short one), not on the whole die.
- The short outline's clock tree reaches 58.9 ps at SS on its worst pin against the 60 ps limit, after its SRAM leaf buffers moved to their writers' arrival (48.7 ps in the full outline).
- Hold slack at FF stays thin (+5.8 ps in the full outline, +6.8 ps in the short one, the 8 ps uncertainty included), now with the SRAM hold checks derated.
- The SPEF views carry one RC model under each corner's name, because the kit's extraction rules hold one.
- The reference model does not model the interrupt crossing; the bench checks it against the interface description.
- Sign-off allows twelve bench runs, so release 1.1's list drops the second `reset_access` run (seed 11, without the random start state) for `irq_events`; the project's own checks run it instead, on the RTL and each outline's final netlist (`check-reset-run`).
- The full outline's release 1.1 views carry the build name `tone_extractor_eco` in their file names; the cell in them is `tone_extractor`.

The RTL freeze moved to release 1.1's change of the interrupt crossing (specification, RTL freeze).

## Building and testing

The test command is `make ci`. It runs the reference model's checks, makes release 1.0's sources with the reverse patch, runs the sign-off command's lock, design, bench, coverage and mutant checks on release 1.1, release 1.0's full outline through global placement with the constraint, macro, supply and floorplan checks and the equivalence proof of its placed netlist, the ECO on release 1.0's layout with the proof of the patched netlist against release 1.1's RTL (`rtl/`), the short outline through global placement, and the sign-off command's early checks on both placed DEFs. It ends with a line `N passed, N failed` and took 11 to 14 minutes on 15 cores (clean clones of `58e9cb8`, `ea33c31` and `c6e12e9`).

| command | result |
|---|---|
| `make ci` | the landing checks |
| `make model` | the reference model's bounds over every accepted allocation |
| `make release-1.0` | release 1.0's full outline to GDS, checked against release 1.0's final DEF digest |
| `make eco-final` | release 1.1's full outline: the ECO on release 1.0's layout (`build/tone_extractor_eco/`) |
| `make short-final` | release 1.1's short outline to GDS (`build/tone_extractor_short/`) |
| `make DESIGN=tone_extractor_eco views`, `make short-views` | the hand-off views in `build/<outline>/views/` |
| `make DESIGN=tone_extractor_eco checks`, `make short-checks` | the project's own checks: scan flush, four-state reset simulation, the bench's reset run from a known start (`+test=reset_access +seed=11`), utilization, SLVT share, clock trees, pin comparison, bench figures, views, and the wire bound of the short outline |
| `make digests` | the final DEFs of release 1.0's full outline and of both release 1.1 outlines against their recorded SHA-256 digests |
| `make signoff` | release 1.1's outlines (`OUTLINES` in the Makefile) from a clean checkout, the digests, their sign-off runs with `--record`, then the own checks on each |

Every layout runs the same stage scripts in `flow/`. A layout's settings (`flow/<layout>.tcl`) source the full outline's and set only what differs, grouped by stage ([One flow script per stage for every layout](runs/flow_merge_1.rst)).
The project needs the installed sign-off command `signoff`; only its `SIGNOFF PASS` counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools described in [tools/README.rst](tools/README.rst), which holds everything that names them; applying the reverse patch needs GNU patch.
`build/` is written by make and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): data flow, pipeline and latency, units, memories, allocation decoder, clocks, resets, floorplan, power grid, clock tree, RTL freeze, the functional ECO and the short outline.
- [doc/interface.rst](doc/interface.rst): ports, registers, interrupt events and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what release 1.1 changes for the chip, outlines, pins, supplies, clocks, resets, modes, port budgets and hand-off views.
- [runs/](runs/): the table of layout and sign-off runs and a record of each run that decided something.
