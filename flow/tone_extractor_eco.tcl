source [file join [file dirname [info script]] tone_extractor.tcl]

# CONSTRAINTS
# Release 1.1 derates the SRAM checks as their delays are.
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# FUNCTIONAL ECO
set eco_sram_hold_derate 1.26  ;# SRAM hold checks in the repair: 63 ps for 50, 8 ps above the constraints'
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_rounds 4
