Release 1.2
===========

Release 1.2 adds the 1.28 GHz speed grade ``tone_extractor_fast`` to release 1.1's two outlines, and makes ``rtl/``, ``tb/`` and ``design.json`` release 1.1's with one flow script per stage for every layout.
It is the build of commit ``66ba32b``.

Clean run
---------

We cloned ``66ba32b`` into a fresh folder (a fresh clone, building in the clone's own ``build``) and ran ``make signoff`` once, uninterrupted, with nothing else running on the machine (run rel12-2).
It took 4,219 s (70 minutes) and exited with status 0.

1. Release 1.0's sources from the reverse patch, release 1.0's full outline to GDS, release 1.1's synthesis and the ECO, the short outline and the speed grade, each from synthesis, and the views of the three release layouts.
2. ``make digests``::

       build/tone_extractor/final.def: OK
       build/tone_extractor_eco/final.def: OK
       build/tone_extractor_short/final.def: OK
       build/tone_extractor_fast/final.def: OK

3. ``signoff run --record`` on each layout, one after the other::

       SIGNOFF PASS tone_extractor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS tone_extractor_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   The record left release 1.1's rows of ``runs/signoff.csv`` as they were and added the speed grade's, committed as ``f4143cd``.
4. The project's own checks on each layout passed: scan flush, four-state reset, the reset run from a known start, utilization, SLVT share, clock trees, pins, bench figures and views, and the short outline's wire bound.

The release 1.1 layouts are byte for byte those of run rel11-3 (their recorded digests), so their sign-off figures are unchanged.
The speed grade's final DEF equals that of run fast-3 and of the first clean run, rel12-1.

``signoff run --release`` then ran on each configuration against the committed record, on the layouts of rel12-2, one after the other::

    SIGNOFF PASS tone_extractor_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tone_extractor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are runs release-short-4, release-fast-1 and release-eco-4; each took about 15 minutes, alone on the machine.

Earlier clean run
-----------------

The first clean run, rel12-1 (commit ``8d328db``), built the same four layouts with the same digests and passed sign-off on both release 1.1 outlines.
Its speed grade's sign-off run was killed by the out-of-memory handler about ten minutes in, because we had started ``signoff run --release`` on the ECO beside it::

    Out of memory: Killed process 19993 (python3) total-vm:14320940kB, anon-rss:9352492kB

so the run ended with exit status 2 and no report for the speed grade.
That ``--release`` run itself passed (release-eco-3).
We then added the speed grade's digest to ``make digests`` and ran the whole target again on a fresh clone, alone.

Speed grade figures
-------------------

From rel12-2's sign-off and own checks, against release 1.1's full outline at 0.8928 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tone_extractor_fast`` (0.78125 ns)
     - ``tone_extractor`` (0.8928 ns)
   * - setup, func, SS / TT / FF (ps)
     - +61.5 / +128.1 / +160.7
     - +149.1 / +226.8 / +262.8
   * - hold, func, SS / TT / FF (ps)
     - +21.9 / +15.0 / +7.7
     - +10.1 / +15.1 / +5.8
   * - setup, shift, SS / TT / FF (ps)
     - +555.4 / +627.6 / +666.2
     - +676.5 / +746.1 / +784.7
   * - hold, shift, SS / TT / FF (ps)
     - +21.9 / +14.7 / +7.7
     - +10.1 / +15.1 / +5.8
   * - power at the workload, SS (mW)
     - 109.1
     - 100.0
   * - static drop at SS
     - 2.62% (16.5 mV)
     - 2.22% (14.0 mV)
   * - SLVT share
     - 0.48% (292 of 61,148 cells)
     - 0.93% (571 of 61,560)
   * - clock-tree pin slew, rx_clk, SS / TT / FF (ps)
     - 57.5 / 39.2 / 35.9
     - 48.7 / 38.2 / 33.4
   * - clock pin slew at TT, sign-off (ps)
     - 34.4
     - 32.0
   * - register skew / port register skew (ps)
     - 21.0 / 11.6
     - 18.1 / 9.0
   * - mean rx_clk arrival at SS (ps)
     - 305.7
     - 304.8
   * - wire (mm)
     - 884.7
     - 884.8
   * - utilization
     - 43.0%
     - 43.0%
   * - synthesized / placed cells
     - 49,050 / 61,148
     - 49,036 / 61,560
   * - latency, symbol period (RTL, synthesized and final netlist)
     - 10 cycles, 512 cycles
     - 10 cycles, 512 cycles
   * - pins against release 1.1's full outline
     - 0 of 1,746 moved
     - (the reference)

The ten worst setup endpoints at SS (``scripts/period_paths.tcl`` on rel12-2's layout and sign-off's SS extraction)::

    slack_ps  start                                          end
    61.5      u_buffer_control.desc_req_index[3]$_DFF_P_/QN  u_decoder.u_tables.desc_gain[1]$_DFFE_PP_/D
    62.3      sigb_ru_alloc[6]                               u_decoder.received_code[6]$_DFF_P_/D
    62.3      sigb_ru_alloc[5]                               u_decoder.received_code[5]$_DFF_P_/D
    63.1      sigb_ru_alloc[7]                               u_decoder.received_code[7]$_DFF_P_/D
    63.8      sigb_band[1]                                   u_decoder.received_band[1]$_DFF_P_/D
    64.2      sigb_ru_alloc[4]                               u_decoder.received_code[4]$_DFF_P_/D
    64.3      sigb_ru_alloc[0]                               u_decoder.received_code[0]$_DFF_P_/D
    64.9      sigb_ru_alloc[2]                               u_decoder.received_code[2]$_DFF_P_/D
    65.7      sigb_valid                                     u_decoder.received_valid$_SDFF_PP0_/D
    66.8      sigb_center_26                                 u_decoder.received_centre$_DFF_P_/D

The worst hold paths at FF in sign-off's report (``timing/func/FF/hold.rpt``)::

    slack_ps  start                                       end
    7.7       g_lane[1].u_crossbar.tone_data[165]         g_lane[1].u_crossbar.tone_data[189]
    7.8       g_lane[0].u_scaler.shifted[28]              g_lane[0].u_scaler.shifted[23]
    8.2       g_lane[1].u_scaler.lane_data[89]            g_lane[1].u_scaler.lane_data[100]
    8.2       g_lane[2].u_scaler.negative[13]             g_lane[2].u_scaler.shifted[178]
    8.3       u_decoder.u_tables.next[311]                u_decoder.u_tables.next[282]
    9.0       apb_pwdata[10]                              u_apb.tbl_gain[42]
    9.4       apb_pwdata[10]                              u_apb.tbl_gain[106]
    9.4       apb_pwdata[10]                              u_apb.tbl_gain[74]
    10.1      u_apb.apb_prdata[25]                        u_apb.apb_prdata[0]
    10.1      u_apb.tbl_user[580]                         u_apb.tbl_gain[3]

The SRAM inputs are no longer among the worst hold paths at FF, where release 1.1's full outline had its worst (``runs/hold_ff_2.rst``); the remaining ones are register-to-register paths inside the lanes and the tables, held by the 8 ps uncertainty.
The setup paths that bind at SS are the SIG-B inputs, whose 490 ps budget leaves about 290 ps of the period, and one descriptor read of the buffer control.

What was not run
----------------

- No silicon and no timing view of a real SRAM: SRAM timing, power and drop rest on the kit's typical-only views and the specification's macro power, so they are estimates.
- DRC checks sign-off's sample of windows, not the whole die.
- Only our own CI run is recorded here: ``.ci/run`` on a fresh clone of ``6ab0b3a`` with only PATH and an empty HOME set passed 13 of 13 steps in 885 s (the speed grade's flow to placement, its equivalence proof and its early sign-off checks among them).
