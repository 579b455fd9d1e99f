First whole sign-off of the full outline
========================================

The full outline of the tone extractor (three lanes, 49,993 instances, die 280.80 x 280.80 um) was laid out to GDS as run final-5 and judged by one whole run::

    signoff run signoff/tone_extractor.toml -j 8

It took 30 minutes.
Of 34 checks, 26 passed, five were not applicable and three failed: structure, crossings and record.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - SS
     - 0.1146
     - 0.0104
   * - func
     - TT
     - 0.2101
     - 0.0118
   * - func
     - FF
     - 0.2492
     - 0.0017
   * - shift
     - SS
     - 0.6794
     - 0.0104
   * - shift
     - TT
     - 0.7473
     - 0.0118
   * - shift
     - FF
     - 0.7849
     - 0.0017

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - register clock skew
     - 28.0 ps
     -
   * - port register skew from the mean
     - 20.3 ps
     - 44.6 ps
   * - clock pin slew at TT
     - 23.3 ps
     - 60 ps
   * - static IR drop at SS
     - 2.23% (14.1 mV)
     - 3%
   * - power at SS
     - 100.6 mW, 65.6 of it in the SRAMs
     -
   * - router and DRC markers
     - 0 and 0
     - 0
   * - utilisation
     - 43.1%
     -

LVS traced every pin, port and well, and DRC ran the flow's deck on 169 of the die's 841 windows.
The IR drop is fed at the bump sites that ``flow/bumps.tcl`` writes, 35 points on VDD and 54 on VSS.

Failures
--------

* ``structure``: ``apb_paddr[0]`` and ``apb_paddr[1]`` are read by nothing, since every register is a whole word.
  They are now listed under ``[[allow]]`` with that reason, and structure passed in run back-config-1.
* ``crossings``: no crossing had an entry.
  We listed the single-bit synchronisers, the APB tables that the commit request qualifies, and the two reset pins for the functional mode.
  All passed in run back-config-1 but ``reset/rx_rst_n``::

      fail reset/rx_rst_n: rx_rst_n reaches g_buffer[0].u_buffer.u_gate.u_icg.ENA, which is no flip-flop, ... and 989 more

  Synthesis folded the test-mode bypass of ``u_rx_rst`` into the gates behind it, where the raw pin sits beside ``test_mode`` (``OA222 _053347_``).
  The netlist is equal to the RTL, but the pin now reaches 992 registers and gate enables through terms that ``test_mode`` low makes redundant.
  This is for the synthesis script to mend and stands in ``signoff/pending``.
* ``record``: ``runs/signoff.csv`` has no row yet, and CI can't write one.
  It also stands in ``signoff/pending``.

Later runs
----------

An attempt to drop the two buffers that ``flow/place.tcl`` put on the unread address bits moved the placement enough that the router ended with three markers on M2 in a cluster of AO332 cells near (135, 160) um (final-6).
Rerouting the two nets, with or without a new global route and another router seed, left them open.
We went back to the flow of final-5, which rebuilt the same layout (final-7), so the two dead buffers remain.

The short outline was laid out from the same netlist with the same flow (short-1): setup slack 146.7 ps at SS, hold 6.3 ps at FF, no router marker and no slew miss.
It has had no sign-off run.

Not checked
-----------

* The SRAMs have no GDS in the kit, so the GDS holds them as empty cells and DRC and LVS see them as black boxes at their LEF pins.
* Their power is what Liberty and ``power.macro_mw`` state, so power and IR drop are estimates.
* Three mutants survived, as noted by the mutants check, which passed.
