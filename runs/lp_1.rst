Low-power layout: first layouts
===============================

``tone_extractor_lp`` is release 1.3's RTL (30 clock gates, ``runs/power_1.rst``) laid out afresh in the full outline's die, pins, floorplan and power grid at 0.8928 ns.
Its settings (``flow/tone_extractor_lp.tcl``) source the full outline's and set release 1.1's SRAM check derates, the speed grade's SRAM clock aim and SRAM hold margin, the ECO stage's slew repair and its own DRC marker list.
Both runs were made in the worktree build on commits between ``cd03571`` and ``c4df1fc``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - SS setup, router / sign-off (ps)
     - FF hold, router / sign-off (ps)
     - power (mW)
     - result
   * - lp-1
     - every change of the plan; SRAM gates hung on the register tree by the clock-tree stage
     - +126.7 / +133.4
     - +7.1 / +6.0
     - 68.5
     - FAIL drc (one V0.M1.AUX.3 marker at 116.99, 127.84), record (no row yet); mutants 25 of 30
   * - lp-2
     - the marker in the ECO stage's list (five nets routed again, cells moved one site)
     - +126.6 / +133.3
     - +7.1 / +6.0
     - 68.5
     - 28 checks passed; record (no row yet); mutants open (``runs/mutants_lp_1.rst``)

Synthesis gave 49,349 cells (13,491 registers, 30 clock gates) against release 1.1's 49,036 (13,485 and 5): the six more registers are the per-bank capture flags, and the rest the gates and the enables.
The clock-tree stage placed each SRAM gate at its macro with the leaf buffer behind it; the ten leaves came within 6.6 to 41.6 ps of their writers' mean arrival at FF, the widest for the south-east banks, which need a repeater.
The whole layout took about eight minutes from synthesis to GDS on 8 threads, and no stage had global-route overflow or a detailed-route violation at its end.

Sign-off figures of lp-2
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tone_extractor_lp``
     - release 1.1's full outline (rel12-2)
   * - power at the workload, SS (mW)
     - 68.52
     - 100.02
   * - standard cells, power less macro power (mW)
     - 22.63 (66.4%)
     - 34.08
   * - SRAM view, fixed macro power apart (mW)
     - 12.69
     - 32.74
   * - clock / sequential / combinational (mW)
     - 2.67 / 9.04 / 10.92
     - 4.82 / 15.79 / 13.48
   * - setup, func, SS / TT / FF (ps)
     - +133.3 / +214.0 / +252.5
     - +149.1 / +226.8 / +262.8
   * - hold, func, SS / TT / FF (ps)
     - +17.4 / +11.7 / +6.0
     - +10.1 / +15.1 / +5.8
   * - setup, shift, SS / TT / FF (ps)
     - +677.6 / +745.6 / +782.4
     - +676.5 / +746.1 / +784.7
   * - hold, shift, SS / TT / FF (ps)
     - +17.4 / +11.7 / +6.0
     - +10.1 / +15.1 / +5.8
   * - static drop at SS
     - 1.43% (9.0 mV)
     - 2.22% (14.0 mV)
   * - register skew / port register skew (ps)
     - 22.8 / 16.2
     - 18.1 / 9.0
   * - clock-tree pin slew, SS / TT / FF (ps)
     - 58.3 / 39.0 / 35.5
     - 48.7 / 38.2 / 33.4
   * - wire (mm)
     - 907.3
     - 884.8
   * - placed cells, utilization
     - 63,488, 43.2%
     - 61,560, 43.0%
   * - SLVT share
     - 0.66% (420 cells)
     - 0.93%

The drop fell with the power, since most of the saving is in the SRAMs' view, which the grid feeds at the macros' pins.
The worst clock-tree pin at SS (58.3 ps) sits on the tree built by the router's tree builder, which sizes its buffers to its own 60 ps sink limit; the SRAM leaves, which our stage sizes, stay within 48 ps.

The ten worst setup endpoints at SS (``scripts/period_paths.tcl`` on lp-2's layout and sign-off's SS extraction)::

    slack_ps  start                                          end
    133.3     u_fft_input.beat_ppdu$_SDFF_PP0_/QN            u_classifier.count[16]$_SDFFE_PP0P_/D
    136.8     u_fft_input.beat_ppdu$_SDFF_PP0_/QN            u_classifier.count[26]$_SDFFE_PP0P_/D
    139.7     sigb_band[1]                                   u_decoder.received_band[1]$_DFF_P_/D
    139.7     sigb_band[0]                                   u_decoder.received_band[0]$_DFF_P_/D
    141.0     u_fft_input.beat_ppdu$_SDFF_PP0_/QN            u_classifier.count[17]$_SDFFE_PP0P_/D
    141.4     sigb_ru_alloc[1]                               u_decoder.received_code[1]$_DFF_P_/D
    141.5     u_fft_input.beat_ppdu$_SDFF_PP0_/QN            u_classifier.count[7]$_SDFFE_PP0P_/D
    141.8     sigb_ru_alloc[0]                               u_decoder.received_code[0]$_DFF_P_/D
    143.9     u_buffer_control.desc_req_index[0]$_DFF_P_/QN  u_decoder.u_tables.desc_first[5]$_DFFE_PP_/D
    145.5     u_buffer_control.tag_tone[20]$_DFFE_PP_/QN     u_buffer_control.tag_tone[25]$_DFFE_PP_/D

The worst hold paths at FF in sign-off's report (``timing/func/FF/hold.rpt``)::

    slack_ps  start                                                end
    6.0       apb_pwdata[22]                                       u_apb.tbl_gain[118]
    6.1       apb_pwdata[22]                                       u_apb.tbl_gain[86]
    6.1       apb_pwdata[22]                                       u_apb.tbl_gain[150]
    6.8       apb_pwdata[16]                                       u_apb.tbl_gain[144]
    6.9       apb_pwdata[26]                                       u_apb.tbl_gain[58]
    7.3       g_buffer[1].u_buffer.bank_data[1017]                 g_buffer[0].u_buffer.bank_data[1017]
    7.3       u_decoder.u_tables.g_set[0].set_next[221]            u_decoder.u_tables.g_set[0].set_next[210]
    7.5       g_buffer[1].u_buffer.bank_data[1015]                 g_buffer[0].u_buffer.bank_data[1010]
    7.6       u_pilot.pilot_data[248]                              u_pilot.pilot_data[197]
    7.6       u_classifier.tone_data[193]                          u_classifier.tone_data[210]

No gate enable and no SRAM input is among the worst paths at either corner: the gates sit beside their macros or at the root of their registers' branch, and their enables come from registers within one or two gates.

The power check seen to fail
----------------------------

``make check-power`` holds the layout's standard-cell power to 85% of release 1.1's and refuses runs whose power comes from different workloads.
Given release 1.1's own run as both the layout and the base, and then the speed grade's run as the base::

    FAIL standard cells draw 34.08 mW, 100.0% of the base's 34.08 mW, over 85%
    FAIL the power comes from ('test=workload,seed=1', 'func', 'SS') here and from ('test=workload,seed=1 +period_ns=0.78125', 'func', 'SS') in the base

On lp-2 it passes: ``PASS standard cells draw 22.63 mW, 66.4% of the base's 34.08 mW, within 85%``.

What was not done
-----------------

- Power was judged on the routed layout, not at global route: the layout takes about eight minutes end to end here, and sign-off's power check is the only estimate that carries the workload's activity into the tree and the SRAM clock leaves.
- The first layout met both power figures with a wide margin (68.5 mW against 90.0, 66.4% against 85%), so no tree resizing for power, no downsizing pass and no register placement of its own for the wide nets were tried.
- The mutant draw on release 1.3's RTL is one short of the bar (``runs/mutants_lp_1.rst``).
