# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry a wider derate for the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# CLOCK TREE
# Every pin of both trees, buffers, gates and clock pins alike, is held to the clock pin limit of
# sign-off at every corner, the slow one included.
set_max_transition -clock_path 60 [all_clocks]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK CROSSINGS
# rx_clk and apb_pclk are asynchronous. Every crossing ends in a two-flop synchroniser, or is the
# user and gain tables, which the rx side loads only after the commit request has passed its own
# synchroniser. One rx_clk period bounds both directions, so the tables settle at least one rx_clk
# cycle before they are loaded, and the status levels and toggles reach their synchronisers well
# within the three apb_pclk cycles that STATUS allows. Hold is meaningless between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks rx_clk] $rx_clk_period
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks apb_pclk] $rx_clk_period
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks apb_pclk]
