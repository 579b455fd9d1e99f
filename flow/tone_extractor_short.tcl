source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
# The SRAM checks take the same 10% derate as the SRAM delays, since both come from the typical view.
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# HOLD AT THE SRAMS
set sram_hold_derate 1.26      ;# SRAM hold checks in the route stage's repairs: 63 ps for 50, 8 ps above the constraints'

# FLOORPLAN
set south_trim 0.04

# ECO
# The markers of the earlier short layout went with its placement, which now starts from the full
# outline's. Run so-short-1 found one marker of rule V0.M1.AUX.3 on this layout.
set eco_drc_points {160.84 131.89}
set eco_shift_sites 1
set eco_slew_margin 20         ;# % below the slew limit that the repair on the ECO's extracted wires aims for
