First layout sign-off: port buffers and shift hold
==================================================

The first routed layout with the bounded clock tree (final-2, 57,880 instances) was judged by the layout and timing checks of sign-off alone (run signoff-layout-1)::

    signoff run signoff/tone_extractor.toml --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/back-layout-1 -j 8

Placement, macros, grid, routing, corners, parasitics, clocks, sdc, constrained and exceptions passed, and antenna was not applicable.
Two checks failed.

Findings
--------

``slack`` failed in both modes::

    fail output_setup/func/SS: -0.2706 ns (at least 0), apb_paddr[7] to apb_prdata[4]; 33 of 1408 endpoints miss
    fail hold/shift/SS: -0.048726 ns (at least 0), scan_in[5] to u_steering.write_data[1004]$_DFF_P_/SI; 16 of 30857 endpoints miss

The functional miss is the combinational APB read path, 5 ns in and 5 ns out, which the RTL has since replaced with registered read data.
The shift miss is the flow's fault.
The functional constraints hold the scan inputs at 0, so the path from each ``scan_in`` pin to the first flop of its chain was never timed for hold, and all 16 chains started 35 to 49 ps short.

``electrical`` failed on the ports::

    fail port_buffers: 99 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 94 more

The flow put no buffer on the ports.
Repair had buffered most of them on its own, but not these.

Fixes
-----

* ``flow/place.tcl`` runs ``buffer_ports`` after the chains are stitched.
  It leaves out ports that the functional constraints hold constant, so the scan and test ports get a BUFx4 each by ``insert_buffer``.
  Timing repair removed 13 of the 16 scan input buffers, since they feed only scan inputs, so those are kept by ``set_dont_touch``.
  With every port buffer kept so, repair_design did not buffer the scan enable behind its port buffer, and two scan output gates broke the slew limit (final-3), so only the scan input buffers stay fixed (final-4).
* ``flow/route.tcl`` repairs hold once more with the shift constraints in place of the functional ones, after the functional hold repair on extracted wires.
  ``read_sdc -mode`` drops the constraints of the first mode, so the next stage reads the functional ones afresh.
* The scan enable's far loads still broke the slew limit at SS after routing (330.8 ps against 320 on ``scan_out_gate_0/A``), so ``flow/route.tcl`` runs ``repair_design`` on the global routes before timing repair (final-5).
* ``scripts/check_floorplan.py`` traces each chain's end back through the new buffer at its scan output.

Results
-------

The RTL changed between final-2 and final-3 (registered APB read data and SIG-B inputs, three lanes, 49,993 instances), so the setup figures are not comparable across that line.
Slack is the flow's own figure on extracted wires, and the slew count is that of ``report_check_types``.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup (ps)
     - worst hold, func (ps)
     - worst hold, shift (ps)
     - slew misses
     - ports without a buffer
   * - final-2 (sign-off)
     - -270.6
     - 4.2 (FF)
     - -48.7 (SS)
     - 0
     - 99
   * - final-3
     - 107.7
     - 7.3 (FF)
     - 8.0 (FF)
     - 2
     - 0
   * - final-4
     - 97.6
     - 5.5 (FF)
     - 5.5 (FF)
     - 3
     - 0
   * - final-5
     - 102.7
     - 5.2 (FF)
     - 5.2 (FF)
     - 0
     - 0

The clock figures of this run are in the clock tree record.
