Second whole sign-off of the full outline
=========================================

Run signoff-2 judged the layout of run final-8, built from commit 5233a6a::

    signoff run signoff/tone_extractor.toml -j 8 --record

It took 34 minutes and wrote ``runs/signoff.csv``.
Of 34 checks, 27 passed, six were not applicable and one failed (drc), so the verdict was SIGNOFF FAIL.

What changed since signoff-1
----------------------------

The first run's crossing failure came from synthesis, which had folded the ``test_mode`` bypass of ``u_rx_rst`` into the gates behind it, so that the raw reset pin reached 992 registers and clock-gate enables.
Synthesis now keeps ``reset_sync`` as a module of its own, and the bypass stays one gate inside it.
The netlist shrank from 49,993 to 49,142 instances, because the reset no longer needs those merged terms.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (final-5)
     - signoff-2 (final-8)
   * - crossings
     - fail (reset/rx_rst_n)
     - pass
   * - setup slack, func SS / TT / FF (ps)
     - 114.6 / 210.1 / 249.2
     - 140.2 / 246.5 / 274.5
   * - hold slack, func SS / TT / FF (ps)
     - 10.4 / 11.8 / 1.7
     - 16.3 / 13.7 / 6.9
   * - setup slack, shift SS (ps)
     - 679.4
     - 681.8
   * - static IR drop at SS
     - 2.23%
     - 2.23% (14.0 mV)
   * - clock skew, port register skew, clock slew at TT (ps)
     - 28.0, 20.3, 23.3
     - 27.3, 19.9, 24.4
   * - power (mW)
     - 100.6
     - 100.4
   * - DRC markers beyond the stock rules
     - 0
     - 2

The failure
-----------

::

    FAIL  drc          3 of 4 items passed, 1669 s
          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (235.95, 134.05) in tone_extractor, (40.47, 118.12) in tone_extractor

The router reached two cell pins with an M1 segment wider than the cell's V0 below it.
The deck ran on 169 of the die's 841 windows, so markers outside them are not seen.
The item stands in ``signoff/pending``.

Not checked
-----------

* The SRAMs have no GDS in the kit, so DRC and LVS see them as black boxes at their LEF pins, and their timing, power and drop rest on typical-only views and the specification's macro power.
* Four pins inside the rx_clk tree, the inputs of SRAM leaf buffers, see up to 89.7 ps of slew at SS (``scripts/clock_tree.py``). Every register and macro clock pin stays under 35 ps. The SDC sets no clock-path slew limit, so this is reported and not judged.
