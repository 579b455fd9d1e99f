# RX_CLK PERIOD
# Releases 1.0 and 1.1 run rx_clk at 14 times the 80 Msps sample rate. A speed grade gives its own
# period in ps through RX_CLK_PERIOD_PS, and the crossing and reset bounds follow it.
set rx_clk_period 892.8
if {[info exists ::env(RX_CLK_PERIOD_PS)]} {
  set rx_clk_period $::env(RX_CLK_PERIOD_PS)
}
