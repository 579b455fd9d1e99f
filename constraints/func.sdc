source [file join [file dirname [info script]] period.sdc]

# CLOCKS
create_clock -name rx_clk -period $rx_clk_period [get_ports rx_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# MODE
# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronisers and memory enables in use
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are unused with scan_en low, so they are tied here to leave the SI pins pathless
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]

# RESETS
# Both resets are asynchronous at the pins and, with test_mode low, reach only the first stage of
# their own synchroniser. The wire is bounded to one period of that clock so that a release is
# sampled within a cycle, and hold is cut because the pin has no clock.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] $rx_clk_period
set_false_path -hold -from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000
set_false_path -hold -from [get_ports apb_presetn]

# Port budgets count from the mean clock arrival at the registers. The flow sets ::clock_tree_built
# and sources this file again once the tree is built, which turns them into reference pins.
source /opt/signoff/sdc.tcl

# RX_CLK INTERFACE
set rx_outside [at_mean_arrival rx_clk]

set_input_delay {*}$rx_outside -min 0 [get_ports fft_*]
set_input_delay {*}$rx_outside -max 360 [get_ports fft_*]
set_input_delay {*}$rx_outside -min 0 [get_ports sigb_*]
set_input_delay {*}$rx_outside -max 490 [get_ports sigb_*]

set_output_delay {*}$rx_outside -min 0 [get_ports lane_*]
set_output_delay {*}$rx_outside -max 400 [get_ports lane_*]
set_output_delay {*}$rx_outside -min 0 [get_ports pilot_*]
set_output_delay {*}$rx_outside -max 450 [get_ports pilot_*]

# APB INTERFACE
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
