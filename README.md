# Sado-RUX tone extractor

Sado-RUX is the 802.11ax uplink OFDMA tone extractor of an 8x8 access point.
It takes the FFT output of an 80 MHz, eight-chain receiver, two tones of all chains per cycle, decodes the RU allocation (from the HE-SIG-B common field or from a trigger frame's user list written over APB), drops null tones, sends pilots to their own stream and hands each user's data tones, scaled by the user's gain, to one of three equalizer lanes.
It is one flat block, `tone_extractor`, in ASAP7 at 1.12 GHz with ten SRAM macros (two symbol buffers of four 256x256 banks and two 256x32 tone maps) and 49,142 synthesized instances.

<img src="doc/layout.png" width="320" alt="Routed layout of the full outline: eight symbol-buffer banks in two rows around the spine, tone maps in the west band">

The routed full outline, 280.8 x 280.8 um (`make doc/layout.png`).

## Targets and results

Figures come from the whole sign-off run `signoff-4` (runs/eco_1.rst) on the layout built from commit `320ec9a` (run final-9, after the ECO stage), unless the row says otherwise.

| target | required | measured | source |
|---|---|---|---|
| clock rx_clk | 0.8928 ns | met | sign-off slack |
| setup slack, func, SS / TT / FF | >= 0 | +140.2 / +246.3 / +274.7 ps | sign-off slack |
| hold slack, func, SS / TT / FF | >= 0 | +16.8 / +13.7 / +6.9 ps | sign-off slack |
| setup and hold, shift mode | >= 0 | setup +681.8 ps, hold +6.9 ps (worst corners) | sign-off slack |
| latency, last beat to first tone on every lane | <= 11 cycles | 10 cycles | bench on RTL and both netlists |
| symbol period | <= 512 cycles | 512 cycles | bench workload, RTL and both netlists |
| static IR drop at SS | <= 3% | 2.23% (14.0 mV), an estimate on typical-only SRAM views | sign-off ir |
| SLVT share of cells | <= 35% | 0.35% (217 of 61,995) | scripts/slvt_share.py |
| utilization, full outline | 42% at the start | 43.1% | scripts/utilization.py |
| utilization, short outline | <= 48% | 44.9% (placed and routed, not signed off) | scripts/utilization.py |
| clock pin slew at TT | <= 60 ps | 24.4 ps | sign-off clocks |
| port register skew from the mean arrival | <= 5% or 30 ps | 19.9 ps | sign-off clocks |
| DRC, LVS | clean | LVS clean; DRC 0 markers beyond the stock rules, on 169 of 841 windows | sign-off drc, lvs |
| line and branch coverage | >= 90% | 98.7% / 97.5% | sign-off coverage |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 90% | sign-off mutants |
| west, east and north pins equal in both outlines | 0 moved | 0 of 1,746 moved | scripts/compare_pins.py |

## Status

The full outline is **signed off**: its whole sign-off run `signoff-4` ended in SIGNOFF PASS, with every check passing in both modes and at every corner.
The project's own checks passed on the same layout: the scan flush through all 16 chains (13,476 flops), utilization, the SLVT share, clock latency and skew per corner and mode, the pin comparison with the short outline, and the bench figures on the RTL and both netlists.

The RTL was frozen at commit `66adeb1` (the last change to `rtl/`). From then on an RTL change needs a reason from a report, a review or a failing test.
The die and core of the full outline are 280.8 x 280.8 um and 276.48 x 276.48 um, sized at 42% utilization from the synthesized area.

Open items:

- The short outline, `tone_extractor_short`, is placed and routed from the same netlist (setup +146.7 ps at SS, hold +6.3 ps at FF, 44.9% utilization, west, east and north pins unchanged) but has no sign-off configuration or run yet.
- Four pins inside the rx_clk tree, the inputs of the SRAM leaf buffers, see up to 89.7 ps of slew at SS. Every register and macro clock pin stays under 35 ps, and the constraints set no clock-path slew limit, so this is reported and not judged.
- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's macro power, so they are estimates. The kit has no SRAM layout, so DRC and LVS treat the macros as black boxes.
- Two buffers remain on the unread `apb_paddr[1:0]`.

## Building and testing

The test command is `make ci`. It runs the reference model's checks, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro, supply and floorplan checks, the equivalence proof of the placed netlist against the RTL, and the sign-off command's early checks on the placed DEF. It ends with a line `N passed, N failed` and takes about nine minutes on 15 cores.

| command | result |
|---|---|
| `make ci` | the landing checks |
| `make model` | the reference model's bounds over every accepted allocation |
| `make final` | the full outline to GDS (`build/tone_extractor/final.*`) |
| `make short-final` | the short outline from the frozen netlist |
| `make views` | the hand-off views in `build/tone_extractor/views/` |
| `make checks` | the project's own checks: scan flush, utilization, SLVT share, clock trees, pin comparison, bench figures |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the own checks |

The project needs the installed sign-off command `signoff`; only its `SIGNOFF PASS` counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools described in [tools/README.rst](tools/README.rst), which holds everything that names them.
`build/` is written by make and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): data flow, pipeline and latency, units, memories, allocation decoder, clocks, resets, floorplan, power grid and clock tree.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): hand-off views and what the chip integrator must provide.
- [runs/](runs/): the table of layout and sign-off runs and a record of each run that decided something.
