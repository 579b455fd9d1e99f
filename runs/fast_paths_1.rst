Speed grade: release 1.1's full outline read at 781.25 ps
=========================================================

Before the first layout of the speed grade we read release 1.1's full outline (the final DEF of run rel11-3, with sign-off's SS extraction from run signoff-eco-3) against the new period.
``scripts/period_paths.tcl`` loads the layout and the functional constraints with ``RX_CLK_PERIOD_PS`` set, and lists every setup endpoint at SS below a bound; ``scripts/path_classes.py`` groups them by the units that each worst path joins.
The run is fp-1.

Paths below 112 ps today
------------------------

At 892.8 ps, no setup endpoint at SS has less than 112 ps of slack.
The worst is +149.1 ps, as sign-off reported, so at 781.25 ps every path of the released layout keeps at least +37.5 ps.
No class of paths therefore fails at the new period on the released placement and tree.

Paths below 112 ps at the new period
------------------------------------

These 407 endpoints are the ones that the new layout has to keep, grouped by class (run fp-1, slack at SS with 781.25 ps)::

  class                                         endpoints  worst ps  levels  worst endpoint
  decoder                                              68      37.5      18  u_decoder.u_build.current_left[8]$_DFFE_PP_/D
  input port to decoder                                13      46.5       6  u_decoder.received_valid$_SDFF_PP0_/D
  pilot path to output port                            64      62.9       5  pilot_data[44]
  classifier                                           13      63.9      16  u_classifier.b_index[8]$_DFF_P_/D
  steering to decoder                                 134      68.5      20  u_decoder.u_build.base_sum[3]$_DFFE_PP_/D
  buffer control to decoder                            27      71.5      11  u_decoder.u_tables.desc_first[2]$_DFFE_PP_/D
  buffer control                                       21      72.3      20  u_buffer_control.tag_tone[23]$_DFFE_PP_/D
  input port to classifier                             17      75.4       9  u_fft_input.count[4]$_SDFFE_PP0P_/D
  classifier to buffer control                          6      76.2      16  u_buffer_control.desc_req_index[3]$_DFF_P_/D
  classifier to steering                               12      78.1      12  u_steering.write_row[7]$_DFF_P_/D
  buffer control to scaler                              6      79.9      13  g_lane[0].u_scaler.saturate[0]$_DFF_P_/D
  SRAM read to classifier                               6      80.4      10  u_classifier.head[15]$_DFFE_PP_/D
  buffer control to crossbar                            5      82.1      11  g_lane[0].u_crossbar.tone_data[158]$_DFFE_PP_/D
  reset synchroniser to buffer control                  9      90.7      14  u_buffer_control.row[22]$_SDFFE_PP0P_/D
  classifier to SRAM input                              1      99.0      11  g_map[1].u_map.u_macro/ce_in
  classifier to pilot path                              2     100.3      15  u_pilot.pilot_user[0]$_DFFE_PP_/D
  reset synchroniser to scaler                          2     104.0      12  g_lane[2].u_scaler.u_gate.u_icg/ENA
  scaler                                                1     108.6      20  g_lane[1].u_scaler.lane_data[174]$_DFF_P_/D

- The nearest paths are the allocation decoder's sequential build (adder chains of full adders over 18 to 21 levels) and the SIG-B inputs, whose 490 ps budget leaves about 260 ps inside the shorter period. They sit in the north band beside their pins.
- The pilot outputs keep 450 ps of their budget and have five levels from the pilot registers, which the released placement puts next to the east pins.
- The data path's wide classes (symbol buffer reads, crossbar traverse, scaler) are not among the nearest: the bank reads do not appear below 112 ps, and the crossbar and scaler have at least 79.9 ps.
- The port budgets stay the same in picoseconds, so the input and output classes lose the whole 111.6 ps, as the register classes do.

What the first run takes from this
----------------------------------

No class called for a macro move, a change of pin placement or a register placement of its own, so the speed grade keeps the full outline's floorplan, pins and power grid as they are.
It is synthesised for 781.25 ps and placed, clocked and repaired with the period set, which lets the repair aim at the new period.
The SRAM clock leaves and the hold margin at the SRAM inputs follow the short outline's settings, since hold at FF is the thin figure of release 1.1 and the period does not change it.
