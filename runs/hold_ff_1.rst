Hold at FF after the clock-tree change
======================================

The worst hold paths were read again from sign-off run signoff-6 (full outline, final-10, the layout after the clock-tree change and before its ECO), ``timing/func/FF/hold.rpt`` and the same report of every corner and mode.
The ECO that followed moves two cells under a DRC marker and does not touch these paths.

.. list-table:: Worst hold slack by corner, both modes alike
   :header-rows: 1

   * - corner
     - slack (ps)
     - endpoint
   * - FF
     - +5.1
     - ``g_buffer[0].u_buffer.g_bank[1].u_bank.u_macro/wd_in[67]``, from ``u_steering.write_data[323]``
   * - FF
     - +6.5
     - ``g_buffer[1].u_buffer.g_bank[0].u_bank.u_macro``, from ``u_steering.write_data[128]``
   * - FF
     - +7.6
     - ``u_buffer_control.pattern[1]``, from ``g_lane[0].u_scaler.lane_data[220]``
   * - TT
     - +14.3
     - ``u_fft_input.beat_data[139]``, from ``fft_data[139]``
   * - SS
     - +10.5
     - ``u_fft_input.beat_data[361]``, from ``fft_data[361]``

The worst paths at FF end on the write data of the symbol-buffer banks, where the SRAM view asks 50 ps of hold.
The bank's clock arrives 22 ps after the launching register's (190.4 against 168.4 ps at FF), because its leaf buffer is fed one level below the register's leaf, so the path needs about 80 ps of data delay::

    0.1684 ^ u_steering.write_data[323]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2391 v g_buffer[0].u_buffer.g_bank[1].u_bank.u_macro/wd_in[67] (fakeram7_256x256)
    0.1904 ^ g_buffer[0].u_buffer.g_bank[1].u_bank.u_macro/clk (fakeram7_256x256)
    0.0080    clock uncertainty
   -0.0144    clock reconvergence pessimism
    0.0500    library hold time
    0.0051    slack (MET)

The 8 ps hold uncertainty is inside every figure above.
The margin is thin because the SRAM's 50 ps hold comes from its typical-only view, which the SDC derates by 10% at FF, so these paths rest on an estimate.
The flow's own final report gave +8.1 ps at FF on the same layout, 3 ps above sign-off's figure.
No change was made, because every path meets hold at every corner with the uncertainty included.
