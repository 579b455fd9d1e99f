Clock-tree transition limit and SRAM leaf feeds
===============================================

Sign-off run signoff-4 passed on final-9 (commit ``320ec9a``) with every register and macro clock pin under 35 ps at SS, but the project's clock tree script found four pins inside the rx_clk tree over 60 ps.
The constraints set no transition limit on clock paths, so nothing judged them::

    note: func SS rx_clk: 4 of 13972 tree pins over 60 ps, the worst 89.7 ps at macro_clock_buffer_7/A
    note: the SDC sets no clock slew limit, so 20 pins over 60 ps are reported and not judged

Cause
-----

Each SRAM leaf buffer sat at its SRAM pin and took its input from the net that fed the leaf buffer of the nearest register.
For the two south-east banks that register's feed was driven from 133 and 148 um away, so the feed carried a long stub to a BUFx16f input:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - feed driver
     - distance (um)
     - input slew at SS (ps)
   * - macro_clock_buffer_3
     - clkbuf_5_17__f_rx_clk (BUFx12)
     - 133.3
     - 88.9
   * - macro_clock_buffer_7
     - clkbuf_5_17__f_rx_clk (BUFx12)
     - 147.5
     - 89.8
   * - the other eight
     - BUFx8 and BUFx12
     - 11 to 42
     - 43.5 to 51.5

Fix
---

* Both modes set ``set_max_transition -clock_path 60`` on every clock, the figure the specification derives in its clock tree section.
* ``flow/cts.tcl`` gives each leaf buffer the feed whose driver is nearest the SRAM pin. It sizes the buffer with the slew read at the SRAM pin, at the buffer's own input and on the feed's other pins, all within 48 ps at SS.
* Where no feed qualifies, the stage places one repeater at 30 to 45% of the way from the feed's driver, or two where one leaves the SRAM more than 25 ps from the register mean, and its feed may then be one level further up. A repeater at half the way saw 50 ps at its own input, and one at a quarter saw 67 ps at the leaf buffer's.
* A feed one level up without the second repeater clocked ``g_buffer[1]`` bank 3 about 70 ps early at SS, which the 25 ps aim now prevents.
* ``scripts/clock_tree.py`` now fails on any tree pin over the constraints' clock-path limit at any corner and mode, and on constraints that set none.

Result
------

On the layouts built from commit ``4c0de20`` (``make check-clocks`` and ``make short-check-clocks``):

.. list-table::
   :header-rows: 1

   * - outline
     - tree pins over 60 ps
     - worst tree pin, SS / TT / FF (ps)
     - register skew, SS (ps)
     - SRAM leaves
   * - full, final-9 (before)
     - 4 at SS, 3 at TT and FF
     - 89.7 / 82.1 / 80.5
     - not read
     - all direct
   * - full
     - 0
     - 48.7 / 38.2 / 33.4
     - 22.5
     - 8 direct, banks 3 through two repeaters
   * - short
     - 0
     - 54.1 at SS
     - 30.1
     - 8 direct, ``g_buffer[1]`` bank 3 through two repeaters, ``g_buffer[0]`` bank 3 through one

The script was seen to fail on the short outline with a 50 ps limit given in place of 60::

    FAIL func SS rx_clk: 5 of 13696 tree pins over 50 ps, the worst 54.1 ps at clkbuf_5_26__f_rx_clk/A
    FAIL func SS apb_pclk: 2 of 952 tree pins over 50 ps, the worst 50.0 ps at clkbuf_leaf_39_apb_pclk/A

Sign-off's ``electrical`` check now also judges the clock-path limit at every corner.
