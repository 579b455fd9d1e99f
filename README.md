# Sado-RUX tone extractor

Sado-RUX is the 802.11ax uplink OFDMA tone extractor of an 8x8 access point.
It takes the FFT output of an 80 MHz, eight-chain receiver, two tones of all chains per cycle, decodes the RU allocation (from the HE-SIG-B common field or from a trigger frame's user list written over APB), drops null tones, sends pilots to their own stream and hands each user's data tones, scaled by the user's gain, to one of three equalizer lanes.
It is one flat block in ASAP7 at 1.12 GHz with ten SRAM macros (two symbol buffers of four 256x256 banks and two 256x32 tone maps) and 49,142 synthesized instances.
It is delivered in two outlines from one frozen netlist: `tone_extractor`, 280.80 x 280.80 um, and `tone_extractor_short`, 280.80 x 269.46 um, which gives up the south of the die to the channel estimator.

<img src="doc/layout.png" width="320" alt="Routed layout of the full outline: eight symbol-buffer banks in two rows around the spine, tone maps in the west band">

The routed full outline (`make doc/layout.png`).

## Release 1.0

Release 1.0 is the build of commit `df306f7`, whose layouts are those of `a5dbea1`: the commits between them touch only the hand-off views, their check, documents and the sign-off record.
Both outlines are **signed off**.

- `signoff run --release` passed on both configurations with nothing open, on the layouts of a clean `make signoff` of `a5dbea1` (runs release-1 and release-short-1).
- A clean `make signoff` of `df306f7` rebuilt both outlines to GDS, ECO stages included, with their views; its sign-off runs signoff-8 and signoff-short-3 ended in SIGNOFF PASS with the same figures and record, and the project's own checks passed on both outlines.

The runs are recorded in [runs/release_1.rst](runs/release_1.rst), and the figures below come from the release runs and the own checks of the clean runs.

## Targets and results

| target | required | `tone_extractor` | `tone_extractor_short` | source |
|---|---|---|---|---|
| sign-off verdict, both modes, every corner | SIGNOFF PASS | PASS (release-1) | PASS (release-short-1) | `signoff run --release` |
| clock rx_clk | 0.8928 ns | met | met | sign-off slack |
| setup slack, func, SS / TT / FF | >= 0 | +149.0 / +227.3 / +263.4 ps | +106.6 / +239.5 / +272.9 ps | sign-off slack |
| hold slack, func, SS / TT / FF | >= 0 | +10.5 / +15.3 / +5.1 ps | +23.9 / +13.8 / +7.6 ps | sign-off slack |
| setup and hold, shift mode (worst corner) | >= 0 | +676.8 / +5.1 ps | +633.4 / +7.6 ps | sign-off slack |
| latency, last beat to first tone on every lane | <= 11 cycles | 10 (RTL), 10 (final netlist) | 10 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| symbol period | <= 512 cycles | 512 (RTL), 512 (final netlist) | 512 (final netlist) | sign-off bench and gate simulation; scripts/bench_figures.py |
| static IR drop at SS | <= 3% | 2.22% (14.0 mV), estimate | 2.62% (16.5 mV), estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.93% (571 of 61438) | 0.94% (585 of 62240) | scripts/slvt_share.py |
| four-state reset simulation | no control output unknown | pass on RTL and final netlist | pass on the final netlist | tools/sim_reset.sh |
| utilization | 42% at the start; short <= 48% | 43.0% | 44.9% | scripts/utilization.py |
| die area | <= 78,849 um2; short <= 75,694.7 um2 | 78,848.6 um2 (280.8 x 280.8 um) | 75,664.4 um2 (280.8 x 269.46 um) | sign-off goals |
| clock pin slew at TT | <= 60 ps | 32.0 ps | 32.2 ps | sign-off clocks |
| clock-tree pin slew, rx_clk, SS / TT / FF | <= 60 ps | 48.7 / 38.2 / 33.4 ps | 54.1 / 38.9 / 33.9 ps | scripts/clock_tree.py |
| port register skew from the mean arrival | <= 44.6 ps | 9.0 ps | 12.7 ps | sign-off clocks |
| DRC, LVS | clean | 0 markers beyond the stock rules; LVS clean | 0 markers beyond the stock rules; LVS clean | sign-off drc, lvs |
| line and branch coverage | >= 90% | 98.7% / 97.5% | (same RTL and bench) | sign-off coverage |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 90% | (same RTL and bench) | sign-off mutants |
| west, east and north pins equal in both outlines | 0 moved | - | 0 of 1746 moved | scripts/compare_pins.py |
| scan flush through every chain | 16 chains | 16 chains, 13476 flops | 16 chains, 13476 flops | scripts/scan_flush.py |

Figures marked as estimates rest on the kit's typical-only SRAM views and the specification's macro power.

## Status

Closed:

- Both outlines pass sign-off and the project's checks, listed above, from a clean checkout.
- Every pin of the rx_clk and apb_pclk trees meets the 60 ps clock-path limit at every corner, in both outlines ([runs/clock_tree_2.rst](runs/clock_tree_2.rst)).
- The short outline keeps the frozen netlist's logic and the full outline's scan chains and pin order, which sign-off's frozen check confirms ([runs/short_outline_1.rst](runs/short_outline_1.rst)).
- The DRC markers of rule V0.M1.AUX.3 on both outlines are fixed by the scripted ECO stage ([runs/eco_2.rst](runs/eco_2.rst)).
- The hand-off views of both outlines are built by make and checked against the layout and the sign-off run ([runs/views_1.rst](runs/views_1.rst)).

Open, none blocking sign-off:

- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's macro power, so they are estimates. The kit has no SRAM layout, so DRC and LVS take the macros as black boxes.
- Sign-off's DRC runs the deck on a sample of windows (169 of 841 in the full outline, 157 of 783 in the short one), not on the whole die.
- Hold slack at FF is thin (+5.1 ps in the full outline, +7.6 ps in the short one, the 8 ps uncertainty included), on SRAM write data whose 50 ps hold comes from the typical-only view ([runs/hold_ff_1.rst](runs/hold_ff_1.rst)).
- The SPEF views carry one RC model under each corner's name, because the kit's extraction rules hold one.

The RTL was frozen at commit `66adeb1` (the last change to `rtl/`).

## Building and testing

The test command is `make ci`. It runs the reference model's checks, the sign-off command's lock, design, bench, coverage and mutant checks, the flow of both outlines through global placement with the constraint, macro, supply and floorplan checks, the equivalence proof of the full outline's placed netlist against the RTL, and the sign-off command's early checks on both placed DEFs. It ends with a line `N passed, N failed` and took 11 to 14 minutes on 15 cores while other runs shared them, so the short outline's placement and early checks stay in it.

| command | result |
|---|---|
| `make ci` | the landing checks |
| `make model` | the reference model's bounds over every accepted allocation |
| `make final`, `make short-final` | the full or short outline to GDS (`build/<outline>/final.*`) |
| `make views`, `make short-views` | the hand-off views in `build/<outline>/views/` |
| `make checks`, `make short-checks` | the project's own checks: scan flush, four-state reset simulation, utilization, SLVT share, clock trees, pin comparison, bench figures, views |
| `make signoff` | both outlines from a clean checkout, their sign-off runs with `--record`, then the own checks on both |

The project needs the installed sign-off command `signoff`; only its `SIGNOFF PASS` counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools described in [tools/README.rst](tools/README.rst), which holds everything that names them.
`build/` is written by make and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): data flow, pipeline and latency, units, memories, allocation decoder, clocks, resets, floorplan, power grid, clock tree and the short outline.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): outlines, pins, supplies, clocks, resets, modes, port budgets and hand-off views for the chip integrator.
- [runs/](runs/): the table of layout and sign-off runs and a record of each run that decided something.
