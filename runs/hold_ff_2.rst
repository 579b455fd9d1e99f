Hold at FF with the SRAM checks derated (release 1.1)
=====================================================

Release 1.0's constraints derated the SRAM delays by 10% at SS and FF but took the SRAM setup and hold times from the typical view at face value.
Release 1.1 derates both checks by 1.10 (``constraints/sram_checks.sdc``; specification, Memories).
The check value moves in sign-off's hold report at FF from 50 ps to 55 ps on the same kind of endpoint, a bank's write data.

Release 1.0, full outline (run signoff-8, ``timing/func/FF/hold.rpt``)::

    0.0188    0.0013    0.1684 ^ u_steering.write_data[323]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0371    0.0069    0.2391 v g_buffer[0].u_buffer.g_bank[1].u_bank.u_macro/wd_in[67] (fakeram7_256x256)
    0.0139    0.0029    0.1904 ^ g_buffer[0].u_buffer.g_bank[1].u_bank.u_macro/clk (fakeram7_256x256)
              0.0500    0.2340   library hold time

Release 1.1, full outline (run signoff-eco-2)::

    0.0189    0.0015    0.1686 ^ u_steering.write_data[309]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0466    0.0105    0.2469 v g_buffer[1].u_buffer.g_bank[1].u_bank.u_macro/wd_in[53] (fakeram7_256x256)
    0.0152    0.0040    0.1925 ^ g_buffer[1].u_buffer.g_bank[1].u_bank.u_macro/clk (fakeram7_256x256)
              0.0550    0.2411   library hold time

Repair
------

The derate takes 5 ps from every SRAM input's hold slack, which left release 1.0's worst path at about 0 ps.
The cause is the bank clock arriving 20 to 24 ps after its writer's, with a 50 ps hold from the typical view.

* Full outline: the ECO keeps every released cell and the clock tree, so it buffers the SRAM inputs left short, in its repair with the hold checks 8 ps above the constraints' (63 ps), since the router's extraction read about 3 ps more slack than sign-off's. With a margin of 5 ps (run so-eco-1) sign-off read +2.4 ps; with 8 ps, 8 pins took a buffer.
* Short outline: a new layout, so each SRAM clock leaf buffer aims its late arrival at FF at its writers' early arrival at FF, and the route stage repairs with the same 8 ps margin (``runs/short_outline_2.rst``).

Worst hold paths at FF
----------------------

From sign-off's hold report at FF, func mode, rx_clk; times in ps.

.. list-table::
   :header-rows: 1

   * - run
     - slack
     - start
     - end
     - hold time
     - launch clock
     - capture clock
   * - signoff-8 (1.0, full)
     - +5.1
     - ``u_steering.write_data[323]``
     - ``g_buffer[0].u_buffer.g_bank[1]`` ``wd_in[67]``
     - 50.0
     - 168.4
     - 190.4
   * - signoff-eco-2 (1.1, full)
     - +5.8
     - ``u_steering.write_data[309]``
     - ``g_buffer[1].u_buffer.g_bank[1]`` ``wd_in[53]``
     - 55.0
     - 168.6
     - 192.5
   * - signoff-eco-2
     - +6.1
     - ``u_steering.write_data[309]``
     - ``g_buffer[0].u_buffer.g_bank[1]`` ``wd_in[53]``
     - 55.0
     - 168.6
     - 190.4
   * - signoff-eco-2
     - +6.2
     - ``u_steering.write_data[231]``
     - ``g_buffer[1].u_buffer.g_bank[0]`` ``wd_in[231]``
     - 55.0
     - 168.7
     - 189.5
   * - signoff-short-6 (1.1, short)
     - +6.8
     - ``u_classifier.tone_data[2]``
     - ``u_classifier.tone_data[12]``
     - 6.7
     - 165.2
     - 191.6
   * - signoff-short-6
     - +7.0
     - ``u_decoder.u_build.map_waddr[5]``
     - ``u_classifier.fetch[0]``
     - 6.9
     - 163.9
     - 189.8

In the short outline no SRAM input is among sign-off's five worst rx_clk hold paths at FF, which are flop to flop from +6.8 ps; the SRAM leaf buffers' new hang points and the route stage's margin moved the bank inputs above them.
The full outline's banks still clock about 22 ps after their writers, because the ECO may not touch the tree; its margin comes from the buffers alone.
The report holds five paths a clock group, so SRAM inputs beyond those were not read one by one.
