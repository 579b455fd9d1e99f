Clock tree skew bound and SRAM leaf buffers
===========================================

The rx_clk tree of the tone extractor drives about 13,500 registers, the clock gates of the symbol buffers and lanes, and ten SRAM clock pins of 25 fF each.
The SRAM pins leave the clock net before the tree is built and are hung on the register tree afterwards, so that they are not clocked ahead of their registers.
Sign-off holds the registers on port paths within 44.6 ps of the mean arrival (5% of the period) and the clock pin slew within 60 ps at TT.

Cause
-----

The first routed run (final-1) had no bound on skew, and the router's tree builder traded skew for setup slack.
The SRAM leaf buffers were BUFx8 at the SRAM pin, driven from the net that feeds the nearest register's leaf buffer.
At SS the SRAMs came last in the tree::

    Clock rx_clk
      155.3         network latency g_lane[0].u_scaler.shifted[144]$_DFF_P_/CLK
              358.1 network latency g_buffer[1].u_buffer.g_bank[3].u_bank.u_macro/clk
              202.8 skew

Fix
---

The skew bound (``-max_skew 30``) and the slew limit at the leaves (``-max_sink_slew 60``) are options of the router alone, so they are given in a hook under ``tools/`` that ``flow/cts.tcl`` sources.
The tree builder reports the bound as met, with 36 ps kept back for legalizing and routing (CTS-0911).

Each SRAM leaf buffer now takes, of BUFx4 to BUFx16f, the size whose SS arrival at the SRAM pin is nearest the mean register arrival, among those whose SS slew stays within 48 ps (four fifths of the limit).
We tried three ways of hanging the SRAMs in scratch runs on the placement of place-1.

.. list-table::
   :header-rows: 1

   * - trial
     - skew bound
     - SRAM buffer
     - register skew at SS (ps)
     - SRAM arrival at SS (ps)
     - register mean at SS (ps)
   * - cts-a
     - none
     - smallest within the slew, at the pin
     - 40.4
     - 322 to 349
     - 297
   * - cts-b
     - 30 ps
     - smallest within the slew, at the pin
     - 36.2
     - 333 to 362
     - 309
   * - cts-b, fed one level up
     - 30 ps
     - nearest the mean, at the pin
     - 74.8
     - 296 to 332
     - 312
   * - cts-b, kept
     - 30 ps
     - nearest the mean, at the pin
     - 31.5
     - 324 to 357
     - 309

A buffer placed beside the register's leaf buffer in place of at the SRAM pin left the south-row SRAMs 40 to 80 um from their buffer, and their slew reached 180 ps even with BUFx16f.
A feed one level further up brought the SRAMs near the mean, but its long stub pulled the registers below that feed apart.
The kept version leaves the SRAMs 15 to 50 ps after the register mean, which costs hold margin on the SRAM inputs and none of the sign-off clock checks, since those leave macros out.

Sign-off on final-2 (run signoff-layout-1) passed all 16 clock items: register skew 26.2 ps, port skew 15.7 ps against 44.6, and clock slew 24.9 ps at TT against 60.
On final-5 the flow's own report gives a register skew of 39.0 ps at SS, 27.4 at FF and 29.7 at TT.
