source [file join [file dirname [info script]] period.sdc]

# CLOCKS
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# MODE
# Shift mode runs every flip-flop as a scan chain
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the memories off and lets the reset pins act directly
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl

# RX_CLK INTERFACE
# test_mode bypasses the reset synchronisers here, so each reset pin is timed as a plain input.
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_rst_n fft_* sigb_*}]
set rx_outputs [get_ports {lane_* pilot_*}]

set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_input_delay {*}$rx_outside -max 4000 $rx_inputs
set_output_delay {*}$rx_outside -min 0 $rx_outputs
set_output_delay {*}$rx_outside -max 4000 $rx_outputs

# APB INTERFACE
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs

# SCAN CHAINS
# Each chain runs on one clock, which scan insertion picks, so a scan port takes the clock of the
# registers it reaches. Ports that reach no APB register (all of them before stitching) go with rx_clk.
set apb_registers [dict create]
foreach register [all_registers -clock apb_pclk -cells] {
    dict set apb_registers [get_full_name $register] 1
}

foreach port [get_ports {scan_in* scan_out*}] {
    set outside $rx_outside
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set reached [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach register $reached {
        if {[dict exists $apb_registers [get_full_name $register]]} {
            set outside $apb_outside
        }
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -min 0 $port
        set_input_delay {*}$outside -max 4000 $port
    } else {
        set_output_delay {*}$outside -min 0 $port
        set_output_delay {*}$outside -max 4000 $port
    }
}
