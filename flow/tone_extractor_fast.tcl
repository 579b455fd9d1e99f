# SPEED GRADE
set rx_clk_period_ps 781.25    ;# 16 times the 80 Msps sample rate

source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# CLOCK TREE
# The period leaves hold where it was, so the SRAM clocks hang at their writers' arrival at FF, as
# in the short outline, where release 1.1's full outline kept only +5.8 ps at sign-off.
set macro_clock_aim writers
set macro_clock_corner FF
set macro_clock_gap 15
set macro_clock_parent_feeds 1

# ROUTING
set sram_hold_derate 1.26      ;# SRAM hold repaired 8 ps above the constraints' 55 ps, as in the short outline

# ECO
# Markers of sign-off DRC on this layout; the full outline's belong to its own placement.
set eco_drc_points {}

# Run fast-2 left 11 scan enable pins of u_fft_input at 345 ps of slew at SS against sign-off's
# 320, on a net that the functional constraints hold constant, so the routed wires are repaired
# for slew with the test pins free, as in the short outline.
set eco_slew_margin 20
