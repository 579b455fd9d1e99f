# SPEED GRADE
set rx_clk_period_ps 781.25    ;# 16 times the 80 Msps sample rate

source [file join [file dirname [info script]] tone_extractor.tcl]

# CONSTRAINTS
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# ECO
# Markers of sign-off DRC on this layout; the full outline's belong to its own placement.
set eco_drc_points {}
